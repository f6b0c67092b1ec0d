r11: release 1.0
================

Release 1.0 was built and signed off from a fresh clone with an empty build
folder. Both whole sign-off runs passed with the release bars, the own
checks passed, and ``make handoff`` wrote the hand-off views from the same
build. The top's layout is layout D of r10 and the slice's is that of r08,
both made again here. The slack, power and IR figures are estimates, because
the SRAMs are timed from a typical-only view derated 10% and their power is
the specification's estimate, and the top's own slack rests on the slices'
timing views.

.. image:: pictures/r11_top_routed.png
   :width: 300

.. image:: pictures/r11_slice_routed.png
   :width: 300

What ran
--------

Sign-off refuses ``--record`` together with ``--release``, because a release
compares its figures with the record. The first call below gave both, and
both whole runs stopped at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``, after the layouts
had been built. The top's new figures were then recorded by the checks that
make them, and the record was committed. The top's power check reads the
slice's whole run, so the slice's release run went before it. The release
runs followed. Times are wall-clock times on this machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Wall time
     - Outcome
   * - Layouts
     - ``be57257``
     - ``make signoff SIGNOFF_ARGS="--release --record"``
     - 7 minutes 26 seconds
     - both levels to GDS, the top's ECO included; both whole runs refused
       the arguments
   * - Top's figures
     - ``9ee3fd7``
     - ``make record-top``
     - 11 minutes
     - 13 figures recorded; power could not run without the slice's whole
       run
   * - Slice's release run
     - ``9ee3fd7``
     - ``make signoff-slice SIGNOFF_ARGS=--release``
     - 9 minutes
     - SIGNOFF PASS, 29 passed
   * - Top's power
     - ``9ee3fd7``
     - ``signoff run signoff/mre_top.toml --record --only power``
     - 7 minutes
     - 160.22 mW recorded, committed as ``11c8fa3``
   * - Release
     - ``11c8fa3``
     - ``make signoff SIGNOFF_ARGS=--release``
     - 99 minutes
     - layouts found built; SIGNOFF PASS at both levels, own checks PASS
   * - Hand-off
     - ``11c8fa3``
     - ``make handoff HANDOFF_RUN="r11, release 1.0"``
     - 3 minutes 23 seconds
     - every view, the manifest, read-back PASS; ran while the top's
       release run was in its deck DRC, and the Liberty check of the own
       checks read its views

Between ``be57257`` and ``11c8fa3`` the commits added the record targets,
the hand-off, the Liberty and pin-order checks, documents and the record
itself, and changed no file that the flow or sign-off reads for the layouts.
The clone had the specification's lock beside it, as CI has, so the lock
check compared the limits.

The top's DEF, netlist and SPEF equal those of r10's layout D, and the
slice's those of r08 and r09, apart from their date lines.

Sign-off
--------

Slice, ``signoff run signoff/mre_slice.toml --release``::

  PASS  drc          3 of 3 items passed, 411 s
          note: the deck ran on 36 of the die's 168 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 425 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/mre_top.toml --release`` (four threads)::

  PASS  ir           2 of 2 items passed, 1004 s
  PASS  gatesim      24 of 24 items passed, 1178 s
  PASS  mutants      2 of 2 items passed, 2392 s
  PASS  drc          3 of 3 items passed, 3831 s
          note: the deck ran on 342 of the die's 1710 windows; --seed draws others
          note: 129255 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r11
   * - Slice setup at SS / hold at FF
     - +83.5 / +8.6 ps
     - +83.5 / +8.6 ps
   * - Slice power at TT, IR drop VDD / VSS
     - 18.8 mW, 0.56% / 0.51%
     - 18.8 mW, 0.56% / 0.51%
   * - Slice outline, against the goal of 14,771 um2
     - 14,770.8 um2
     - 14,770.8 um2, goal met
   * - Top setup at SS / hold at FF
     - +76.6 / +5.2 ps
     - +78.2 / +8.9 ps
   * - Top power at TT
     - 160.4 mW
     - 160.2 mW
   * - Top IR drop VDD / VSS
     - 1.86% / 1.72%
     - 1.73% / 1.72%
   * - Top cells, cell area
     - 17,701, 2,314 um2
     - 16,636, 2,256 um2
   * - Top clock insertion and skew at its registers (sign-off)
     - 671 ps, 29.2 ps
     - 669 ps, 25.3 ps
   * - Coverage, top / slice (lines, branches)
     - 97.3% / 99.5%, 94.2% / 98.2%
     - 97.3% / 99.5%, 94.2% / 98.2%
   * - Mutants, top / slice
     - 29 of 30 and 20 of 20, 28 of 30 and 20 of 20
     - the same

Own checks
----------

``make checks``, run by ``make signoff`` on commit ``11c8fa3``::

  scan_shift: PASS 19 chains
  reset_x: PASS 20 outputs known for 400 clk cycles after reset
  cell_mix: PASS SLVT at most 25% of the cells at 2 levels
  ir_sum: VDD       1.73     0.64    2.36     3.00  pass build/checks/ir_copies/u_slice5/report.json
  ir_sum: VSS       1.72     0.56    2.28     3.00  pass build/checks/ir_copies/u_slice5/report.json
  bus_plan: PASS 9 buses as planned
  latency: PASS both fixed latencies as planned and within the limits
  flat_timing: PASS setup at SS and hold at SS and FF met flat in 2 modes
  pin_order: PASS 2315 pins of build/mre_top/final/mre_top.def match doc/pin_order.csv and doc/pin_order.rst
  check_liberty: PASS 6 views within 8 ps of the timer
  checks: PASS
  signoff: mre_slice SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: mre_top SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: own checks PASS

Flat timing gave setup +79.5 ps at SS and hold +31.5 ps at SS and +7.8 ps
at FF in both modes, and the latencies were 4 cycles for the residue loop
and 3 for the copy path. After the release, the pin order tables were
written again from this build with ``make pin-order`` (only their source
line changed), and ``make clock-reference`` and ``make hold-report-top``
gave the figures of doc/integration.rst and of r10's layout D.

On the same build, ``make test-checks`` ran every own check on its good
input and on its bad inputs (29 passed, 0 failed, 18 minutes), and
``make test-handoff`` the hand-off's steps on theirs (5 passed, 0 failed).
CI from a fresh clone of commit ``3e4369e`` with an empty ``HOME`` said
``10 passed, 0 failed`` in 6 minutes.

Not run or not checked
----------------------

* ``--record`` and ``--release`` were not given to the same whole runs,
  which sign-off refuses. The record came from ``--only`` runs of the
  checks that make the figures.
* The deck DRC of the slice ran on 36 of its 168 windows, as its whole run
  draws them; its layout is that of r08, whose further seeds covered 92.
  The top's ran on 342 of 1,710 in its whole run, and on 702 distinct
  windows with seeds 2 and 3 of ``make drc-review DRC_LEVEL=mre_top``
  (both passed, about 58 minutes each, side by side). The other windows
  were not checked.
* The Liberty check compares the port arcs alone, not the clock pins' arcs,
  and the written SDC is checked to read cleanly, not to time the same as
  the committed one.
