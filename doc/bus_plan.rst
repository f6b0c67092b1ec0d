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

Repeaters are placed by the flow's repair and counted per bus from the routed
top by the bus-plan check. In run r07 they were, over all eight slices:
``arb_req`` 98, ``arb_gnt`` 180, ``arb_credit`` 15, ``xbi_beat`` 1,473,
``xbo_beat`` and ``xbo_valid`` 2,241, ``slot_start`` 11, ``rst_n`` 42,
``csr_*`` 1,016 and ``csr_rdata`` 158. Most of them on the beat buses and
the register bus are hold buffers at the fast corner. The north pair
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
