Bus plan
========

Every bus between a slice and the spine is a register-to-register path of one
cycle, except ``rst_n``, whose latency is fixed and equal for all slices. The
slice end of each bus is a register at the slice pin, and the spine end is a
station at the spine's centre. No bus uses a feedthrough, and no slice has
one, because nothing crosses a slice.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits per slice
     - From
     - To
     - Stations
     - Layers
     - Latency (cycles)
   * - ``arb_req``
     - 8
     - R (``u_hol.residue_q``)
     - REQ (``u_arbiter.request_q``)
     - none
     - M4 at the slice pin, M5 and M7 down the spine, M6 across it
     - 1
   * - ``arb_gnt``
     - 8
     - G (``u_arbiter.grant_q``)
     - GP (``u_hol.grant_q``)
     - none
     - as above
     - 1
   * - ``arb_credit``
     - 1
     - ``u_egress.arb_credit_q``
     - ``u_arbiter.credit_q``
     - none
     - as above
     - 1
   * - ``xbi_beat``
     - 128
     - ``u_hol.xbi_beat_q``
     - XI (``u_crossbar.in_q``)
     - none
     - as above, around the keep-out for row 0
     - 1
   * - ``xbo_beat``, ``xbo_valid``
     - 129
     - XO (``u_crossbar.out_q``, ``u_crossbar.out_valid_q``)
     - EI (``u_egress.station_q``, ``u_egress.station_valid_q``)
     - none
     - as above
     - 1
   * - ``slot_start``
     - 1
     - ``slot_start_q``
     - ``slot_q``
     - none
     - as above
     - 1
   * - ``rst_n``
     - 1
     - ``u_reset.distribution_q``
     - ``reset_q``
     - none
     - as above
     - 1, the same for every slice
   * - ``csr_*`` to the slice
     - 24
     - ``u_csr_core.csr_valid_q``, ``u_csr_core.csr_write_q``,
       ``u_csr_core.csr_sel_q``, ``u_csr_core.csr_addr_q``,
       ``u_csr_core.csr_wdata_q``
     - ``u_group_table.bus_valid_q``, ``u_group_table.bus_write_q``,
       ``u_group_table.bus_sel_q``, ``u_group_table.bus_addr_q``,
       ``u_group_table.bus_wdata_q``
     - none
     - as above
     - 1
   * - ``csr_rdata``
     - 16
     - ``u_group_table.rdata_q``
     - ``u_csr_core.read_data_q``, sampled twelve cycles after
       ``csr_valid``
     - none
     - as above
     - 1 (the sample point leaves eleven cycles of slack)

Repeaters are placed by the flow's repair. The bus-plan check counts them
per bus from the routed top, over all eight slices, and among them the hold
buffers that hold repair inserted and the other repeaters that repair turned
into delay cells. The paths between the top's ports and the slices' outer
edges are not buses of the plan, but they carry most of the hold cells, so
the check counts them too. The table gives run r10, the layout of release
1.0, and run r08 before it. Most repeaters on ``xbo_beat`` and ``csr_*`` are
wire repeaters on the long way from the spine's centre to the far slices,
not hold cells.

.. list-table::
   :header-rows: 1

   * - Bus or path
     - Direction
     - Repeaters, r10
     - Hold buffers, r10
     - Delay cells, r10
     - Repeaters, r08
     - Hold buffers, r08
     - Delay cells, r08
   * - ``arb_req``
     - to the spine
     - 58
     - 7
     - 0
     - 98
     - 47
     - 0
   * - ``arb_gnt``
     - to the slices
     - 180
     - 0
     - 0
     - 180
     - 0
     - 0
   * - ``arb_credit``
     - to the spine
     - 10
     - 2
     - 0
     - 15
     - 7
     - 0
   * - ``xbi_beat``
     - to the spine
     - 1,088
     - 195
     - 0
     - 1,473
     - 580
     - 0
   * - ``xbo_beat``, ``xbo_valid``
     - to the slices
     - 2,241
     - 0
     - 0
     - 2,241
     - 0
     - 0
   * - ``slot_start``
     - to the slices
     - 11
     - 0
     - 0
     - 11
     - 0
     - 0
   * - ``rst_n``
     - to the slices
     - 42
     - 0
     - 0
     - 42
     - 0
     - 0
   * - ``csr_*`` to the slice
     - to the slices
     - 1,016
     - 0
     - 0
     - 1,016
     - 0
     - 0
   * - ``csr_rdata``
     - to the spine
     - 158
     - 0
     - 0
     - 158
     - 0
     - 0
   * - ``ingN_beat``, ``ingN_gid``, ``ingN_valid``
     - ports to the slices
     - 1,568
     - 440
     - 444
     - 2,035
     - 907
     - 901
   * - ``ingN_credit``
     - slices to the ports
     - 8
     - 0
     - 0
     - 8
     - 0
     - 0
   * - ``egrN_beat``, ``egrN_valid``
     - slices to the ports
     - 1,032
     - 0
     - 0
     - 1,181
     - 149
     - 142
   * - ``egrN_credit``
     - ports to the slices
     - 12
     - 4
     - 2
     - 14
     - 6
     - 6

The ingress ports need hold cells on every bit by their budget: the port
delay's minimum of 0 counts from the mean clock arrival at the top's
registers, with no credit for the clock path that the port shares with the
slice's registers, and the slice's input registers are clocked about as late
as that mean. Run r10 records the causes and the fixes. The north pair
(``u_slice0`` and ``u_slice4``) passes the keep-out on either side on M5 and
over it on M7.

Timing budget of a bus
----------------------

A bus is one register-to-register path split between the levels. The slice
owns 300 ps at its end (clock-to-output and the output buffer, or the input
buffer and setup), and the top owns the rest of the 1,176 ps period, less
35 ps of uncertainty, for the wire and its repeaters. The slice's SDC
therefore sets an output or input delay of 841 ps on each inner-edge port,
and flat timing across both levels is the figure that decides closure.

The longest buses run from the bus pins of the north pair, at the south-east
corner of ``u_slice0`` and the south-west corner of ``u_slice4``, about
140 um down the spine to the crossbar, past the keep-out. The top's 841 ps
leave room for them with repeaters.
