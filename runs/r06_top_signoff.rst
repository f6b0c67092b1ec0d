r06: top to GDS, its first whole sign-off, and flat timing
==========================================================

The top was taken through the clock tree, global and detailed routing on M1
to M7, fill and GDS with the eight routed slices of r05 merged in, on the
RTL of commit ``da2f6e0`` and the flow of commit ``648b2d6``. The die
follows the slice's outline: 295.8 x 562 um. ``signoff run
signoff/mre_top.toml`` then ran whole, four threads; the project's own
checks ran on the same final netlists and parasitics.

.. image:: pictures/r06_top_routed.png
   :width: 300

Clock tree
----------

``clk`` runs up the spine as a trunk and branches to the eight slice clock
pins and the spine's registers. The top's 2,386 registers see the clock at
679 to 708 ps at SS (skew 29.1 ps). The slice clock pins see it at 377 to
384 ps, and with the slices' own 300 ps of insertion their registers sit
14.5 to 21.1 ps ahead of the top registers' mean. ``pclk`` reaches its 69
registers at 154 to 161 ps.

Sign-off verdict
----------------

Every check that had finished when this record was written passed::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  crossings    11 of 11 items passed
  PASS  rtl          6 of 6 items passed
  PASS  equiv        6 of 6 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed

The top is timed here through the slices' Liberty views, so its slack
leaves out paths inside them; flat timing below is the figure that decides
closure. The ``levels`` check needs the slice's own run to say PASS, which
it does not (it is open on mutants), and no figures are recorded for the
top yet; both stand in signoff/pending. The deck DRC had not finished when
this record was written.

Project checks on the same build
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - all 19 chains shift (16 of 2,331 flops through the slices, 2 of
       1,193 and 1 of 69), every one inverting
   * - Outputs after reset
     - 20 top outputs and 4 slice outputs known for 400 cycles after reset
   * - Cell mix
     - SLVT 0.0% (slice), 2.9% (top); utilization 52.8% and 72.5%
   * - Latencies on the final netlist
     - residue 4 cycles, copy 3 cycles
   * - Bus plan against the routed top
     - 9 buses as planned, latency 1 at every slice, no feedthrough
   * - Flat timing
     - see below

Flat timing reads both levels' final netlists and parasitics in one
session, the slices by ``read_spef -path``. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Flat
     - Slice alone
     - Top alone
   * - ``func``
     - setup SS
     - +70.2
     - +74.2
     - +54.1
   * - ``func``
     - hold SS
     - +31.5
     - +31.5
     - +35.7
   * - ``func``
     - hold FF
     - -3.1
     - +9.6
     - +9.0
   * - ``shift``
     - setup SS
     - +4022.9
     - +4517.9
     - +4006.5
   * - ``shift``
     - hold FF
     - -3.1
     - +9.6
     - +9.0

Every slack in this record is an estimate, because the SRAMs are timed from
their typical-only view derated 10%, and the top-alone figures also rest on
each slice's Liberty view and abstract.

The only hold miss is ``scan_in[17]`` into the scan input of
``u_reset.core_rst_n_q``. The port's budget counts from the mean clock
arrival, which flat timing takes over the slices' 37,296 flops as well,
17 ps earlier than the top's own registers. The next worst endpoint has
+0.3 ps and the worst register-to-register path +7.5 ps. The fix is a hold
buffer on that input by ECO on the routed top; it was not made in this
session.

Not checked: the IR drop of the slices in orientations other than the
master's; summed IR drop, which needs the top's final report.
