r10: hold cost at the spine
===========================

The routed top of r08 held 1,805 hold buffers, and its hold repairs had
turned another 1,050 port buffers and repeaters into delay cells. This run
counted them per bus, read the worst hold path of every bus, found where the
cells went and why, and changed the top's repairs where a cause was found.
The slice, the RTL, the constraints and the floorplan did not change.
The slacks and power in this record are estimates, because the SRAMs are
timed from their typical-only view derated 10% and their power is the
specification's estimate. The top's own slacks also rest on each slice's
Liberty view and abstract.

.. image:: pictures/r10_top_routed.png
   :width: 300

Where the hold cells were
-------------------------

The bus-plan check now counts, per bus and per direction, the buffers that
hold repair inserted and the other repeaters that repair turned into delay
cells, on the slice buses and on the paths between the top's ports and the
slices' outer edges (doc/bus_plan.rst gives the table). In r08:

.. list-table::
   :header-rows: 1

   * - Path
     - Hold buffers
     - Delay cells
     - Inserted at
   * - Ingress ports to the slices (``ingN_*``)
     - 907
     - 901
     - tree 248, routed ECO 659, and 1,282 resizes in the ECO
   * - ``xbi_beat``, ``arb_req``, ``arb_credit`` to the spine stations
     - 634
     - 0
     - tree 60, global route 228, routed ECO 346
   * - Slices to the egress ports (``egrN_beat``)
     - 149
     - 142
     - routed ECO
   * - ``xbo_*``, ``arb_gnt``, ``csr_*``, ``slot_start``, ``rst_n``
     - 0
     - 0
     -
   * - Inside the spine (``uc_hold`` station, scan hops)
     - 109
     - 0
     - tree and global route

So the 2,241 repeaters on ``xbo_beat`` and the 1,016 on ``csr_*`` that the
bus plan counted are wire repeaters on the long way from the spine's centre
to the far slices, and not hold cells, as the bus plan had said.

Worst hold paths
----------------

``make hold-report-top`` reads the worst hold path of every bus at FF and SS
in both modes, with both clock paths in full. The bus paths are the same in
both modes, because ``scan_en`` and ``test_mode`` select nothing on them.
At FF on the layout of r08 (arrivals at the launching and capturing clock
pins; a slice's own tree is inside its view's hold time):

.. list-table::
   :header-rows: 1

   * - Bus
     - Worst / median slack (ps)
     - Launch
     - Capture
     - Reconvergence credit
   * - ``xbo_beat`` into a slice
     - 53.0 / 130.1
     - 344 (station XO)
     - 243 (slice pin), hold time 116
     - 17
   * - ``xbi_beat`` out of a slice
     - 24.2 / 72.2
     - 207 (slice pin)
     - 392 (station XI)
     - 17
   * - ``arb_req``
     - 43.6 / 66.5
     - 207
     - 401
     - 17
   * - ``csr_*`` into a slice
     - 66.1 / 175.5
     - 338
     - 231, hold time 109
     - 23
   * - Ingress port into a slice
     - 15.1 / 27.6
     - 345 (reference pin)
     - 231, hold time 102
     - 0
   * - Egress port out of a slice
     - 40.0 / 61.9
     - 202
     - 396 (reference pin)
     - 23

The clock paths split at the end of the trunk, 114 ps after the clock pin
at FF. From there the spine's tree takes about 230 ps more to its stations
and the slices' branches about 130 ps to their pins, so the uncommon part of
a bus's clock paths is about 355 ps, and its 5% derates cost about 18 ps of
hold at FF. Every bus between a slice and the spine nonetheless met hold by
24 ps or more at FF once routed, and most by far more. The derates on the
uncommon clock paths were not what the hold cells paid for.

Causes
------

Three causes were found, in the order of their cost.

1. The repair on the routed database padded ends that met its margin. At
   the routed stage of r08, 213 ends were under the 5 ps margin, all of
   them ingress and ``egrN_credit`` ports into the slices, and the worst at
   +0.5 ps by the repair's own count (294 ends under 5 ps, the worst at
   -0.6 ps, in a timing run of one corner on the same database). The
   repair inserted 1,183 buffers and resized 1,360 cells. 311
   of the buffers went onto ``xbi_beat`` paths into crossbar input stations
   that met hold by 22 to 45 ps at FF on the same parasitics, and 149 onto
   egress port paths that met it too. The repairs after the tree and at
   global route already padded only the ends that missed; the routed repair
   lacked that setting. Run on the routed database of r08 with it, the
   repair resized 229 cells and inserted no buffer, for a worst hold slack of
   +5.0 ps in its own view against +5.2 ps.
   Extracting every net exactly instead changed nothing (1,199 buffers).
2. Hold repair at global route worked on clock arrivals that routing later
   moved. The global route's parasitics put the slice registers 6 to 23 ps
   ahead of the spine registers' mean at SS, and routed they were 6 to 19 ps
   behind it, 24 to 30 ps later for every slice. All 255 buffers of that repair sat on paths from the slices to
   the spine stations, which met hold by 22 ps or more at FF once routed.
3. The ingress ports need hold delay on nearly every bit by their budget.
   The port delay's minimum of 0 counts from a reference pin at the mean
   clock arrival of the top's registers, and no reconvergence credit is
   given for the clock path that the reference pin shares with the slice
   pin (0 ps against 17 ps on the buses). The slice's input registers are
   clocked about as late as that mean. Each bit therefore needs the 10 ps of
   hold uncertainty and the derates of both clock paths, less the port
   buffer's delay, that is 10 to 25 ps at FF. This is the interface's
   budget and was not changed.

Fixes
-----

Every fix was judged on a layout of its own, each a fresh clone with an
empty build folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Top cells
     - Hold buffers
     - Flow's hold at FF
     - Sign-off hold at FF
   * - r08
     - ``633b283``
     - none
     - 17,701
     - 1,805
     - +5.2 ps
     - +5.2 ps
   * - B
     - ``6f11a59``
     - routed repair pads only the ends that miss
     - 16,518
     - 622
     - +5.0 ps
     - not run
   * - C
     - ``20ef4e7``
     - and setup repair alone at global route
     - 16,421
     - 525
     - +3.8 ps
     - -0.7 ps (FAIL)
   * - D
     - ``357ce49``
     - and a routed hold margin of 11 ps
     - 16,636
     - 740
     - +9.9 ps
     - +8.9 ps

Asked for setup alone, the repair at global route still mended the ends that
missed hold outright by its estimate, with 155 buffers, but it no longer
padded ends to the 5 ps margin.

Layout C failed sign-off's hold at FF by 0.7 ps, on ``scan_in[16]`` into the
core's request synchronizer, where the flow read +3.8 ps. The difference is
the extraction: the same timer on the same database, with sign-off's own
SPEF in place of the flow's, read -0.74 ps there. Over the 1,082 ends that
the flow read within 15 ps of a miss, sign-off's SPEF read hold 5.7 ps worse
to 5.1 ps better (median 3.9 ps better). r08 had hidden this, since its
routed repair padded far past the margin. The routed repair's margin is
therefore 11 ps: the 5 ps kept since the tree and 6 ps for that spread
(layout D). Layout D is the layout of release 1.0, made again in r11.

Before and after
----------------

Figures of D at SS unless named; sign-off figures of the whole runs are in
run r11.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r10 (D)
   * - Top cells (without taps, fill and slices)
     - 17,701
     - 16,636
   * - Hold buffers, and other delay cells
     - 1,805 and 1,050
     - 740 and 446
   * - Hold buffers on ``xbi_beat`` / ingress / egress
     - 580 / 907 / 149
     - 195 / 440 / 0
   * - Top clk at its registers (latest arrival, skew)
     - 681.4 to 719.9 ps, 38.5 ps
     - 680.4 to 714.8 ps, 34.4 ps
   * - Slice registers against the top's mean
     - +4.0 to +17.3 ps
     - +7.9 to +22.0 ps
   * - Slice insertion from its clock pin
     - 302.7 ps
     - 302.7 ps (slice unchanged)
   * - Top sign-off setup at SS / hold at FF (``--only slack,clocks``)
     - +76.6 / +5.2 ps
     - +78.2 / +8.9 ps
   * - Flat timing: setup SS, hold SS, hold FF, both modes
     - +81.0, +31.5, +3.4 ps
     - +79.5, +31.5, +7.8 ps
   * - Top power at TT, workload
     - 160.4 mW
     - see r11

What was considered and not done
--------------------------------

* Matching the slices' clock to the spine's registers more closely. One
  delay buffer on a slice's clock pin moves its registers by about 34 ps at
  SS, and routing moves them 11 to 14 ps later against the spine than the
  tree's estimate. With or without the buffer, no slice lands nearer the
  mean than now on average, so the ingress ports' hold (cause 3) was left to
  the repair.
* A longer common trunk. The reconvergence credit on the buses is already
  17 to 23 ps at FF, and the buses met hold with room. The ingress ports get
  no credit whatever the trunk's length.
* Delay cells in place of chains of buffers. In D, 301 of the 740 hold
  buffers are delay cells, and of the chains of hold buffers and delay
  cells 962 are single cells, 92 are pairs and 8 have five cells, against
  578 single cells, 1,030 pairs, 59 chains of three and 8 of five in r08.
  The eight chains of five are on ``uc_hold`` into its station at the north
  end of the spine, made by the repair after the tree from RVT buffers,
  and were left.

Not run or not checked
----------------------

* Layouts B and C were not signed off whole; C ran only the slack check.
* Layout D ran ``signoff run --only slack,clocks`` (both passed) and flat
  timing here; its whole sign-off run is r11.
