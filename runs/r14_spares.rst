r14: spare cells, release 1.3
=============================

Release 1.3 adds spare cells to both levels, so that a late fix costs
metal masks and not a new base. Nothing else changed from release 1.2: the
RTL, the bench, the outline, the budgets, the layers and the limits are the
same. The plan, section Spare cells, gives the mix, the count and the
spread.

.. image:: pictures/r14_top_routed.png
   :width: 220

.. image:: pictures/r14_slice_routed.png
   :width: 300

Insertion
---------

``flow/common/spares.tcl`` runs after global placement at both levels. It
writes the placed cells, and ``scripts/spare_plan.py`` puts one cluster at
the weighted centre of the cells of each bin of a grid (4 x 5 over the
slice, 2 x 8 over the spine) that holds 30 cells or more, and four more at
the centres of the control registers. The slice has 19 clusters of 17 cells
(323 spares, 76 input ties), the top 17 clusters of 22 cells (374 spares,
85 input ties). Every spare input is tied low, every output is open, and
gates and ties are dont_touch.

``scripts/spare_count.py`` reads each stage's DEF from placement to the
final database and fails if a spare is lost, resized or connected, or if a
control register lies farther than 20 um (slice) or 50 um (top) from a spare
of any kind. Every stage of both levels passed:

::

   spare_count: mre_slice final: 323 of 323 spares kept (aoi 19 buffer 19 flop 38 inverter 38 mux 19
     nand 57 nor 38 oai 19 strong_buffer 19 tie_high 19 tie_low 19 xor 19), 76 input ties,
     532 inputs tied, 38 flops clocked, 0 used by an ECO
   spare_count: mre_slice final: 310 control registers, each within 15.2 um of a spare of every kind
   spare_count: mre_top final: 374 of 374 spares kept (...), 85 input ties, 680 inputs tied,
     51 flops clocked, 0 used by an ECO
   spare_count: mre_top final: 279 control registers, each within 45.1 um of a spare of every kind

Spare flops and the clock tree
------------------------------

The first layouts tied each spare flop's clock to the ``clk`` port before
the tree. The tree builder then balanced 38 more sinks in each slice and 51
at the top. The slice view's insertion delay fell by 14 ps, and the top's
tree left the slices' registers 29 to 50 ps after the top's mean arrival,
against 6 to 17 ps in release 1.2. The top's ingress ports then needed 1,587
hold buffers and delay cells instead of 834.

The spare flops now stay off the tree: ``flow/common/spare_clocks.tcl``
hangs each one on the leaf of its nearest register once the tree is built.
The slice's view and timing came back to release 1.2's (insertion 318.9 ps
against 317.8 ps), and the top's slice registers to 20 to 28 ps after the
top's mean.

Release runs from fresh clones then found the clock edges of the top's
spare flops, in three steps:

* The first run (commit ``b3822ee``) failed ``clocks``: 13 spare flops 60 to
  87 um from the last register of their leaf had edges of up to 127 ps,
  against the 60 ps limit.
* With a ``BUFx4`` among each far cluster's flops (commit ``70edeea``), the
  run failed ``clocks`` on one register: ``slot_start_q[4]``, on a leaf that
  now reached 60 um further to such a buffer, had a 61.6 ps edge at TT. The
  slice passed its whole run with the release bars (29 checks).
* A buffer beside the leaf's driver alone left the far spare flops at
  107 ps. Each far cluster now takes two ``BUFx4``, one beside its leaf's
  driver and one among its flops (7 clusters, 14 buffers, none in the
  slice, whose layout did not change). The rebuilt top passed ``clocks``
  (16 of 16), ``slack``, ``electrical``, ``size`` and ``placement`` in a
  sign-off run of those checks, which recorded its figures (commit
  ``3ae8663``).

Rebuilt on a new machine
------------------------

The build machine was replaced after the release runs above. In a new
checkout of ``1574b62`` with an empty build folder, ``make final-slice
views-slice picture-slice`` and ``make layout-top`` built both levels again
(12 and 13 minutes at six and four threads). The spare maps equal
``r14/mre_slice_spares.csv`` and ``r14/mre_top_spares.csv``, and the whole
runs ``make signoff-slice signoff-top SIGNOFF_ARGS=--release``, which compare
every recorded figure with runs/signoff.csv, said:

::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make checks`` passed whole on the same build, with the figures of the
table below (flat setup +121.0 ps, hold at FF +14.0 ps, summed IR 2.37% /
2.34%), and ``make handoff`` wrote the hand-off views.

Commit ``76712e9`` then hung the slice's 38 spare flops on the clock root
from the end of detailed placement until the tree's pre-build step takes
them off again (``flow/common/spare_clock_root.tcl``). The slice built with
it in a separate build folder has a final DEF with the same checksum as the
one built without it, and its early sign-off on the placed DEF, a CI step
that failed before, said ``SIGNOFF PARTIAL mre_slice (not signed off): 4
passed``. Release 1.3's layouts therefore stand.

Before and after
----------------

Release 1.2 figures are from run r13. Release 1.3 figures are from the
whole runs with the release bars in a fresh clone of ``764fb35`` (layouts of
``3ae8663``), and the cell and hold census from ``scripts/hold_cells.py`` on
the same layouts (``r14/release13_hold_cells.csv``).
Power is the sign-off's TT workload figure and an estimate, as are the
slacks, since the SRAMs have a typical-only view.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, 1.2
     - Slice, 1.3
     - Top, 1.2
     - Top, 1.3
   * - Cells placed
     - 15,003
     - 15,395
     - 15,406
     - 17,029
   * - Spares (input ties)
     - none
     - 323 (76)
     - none
     - 374 (85)
   * - Hold buffers and delay cells
     - 1,825
     - 1,806
     - 834
     - 1,232
   * - SLVT share
     - 0.5%
     - 0.2%
     - 2.8%
     - 2.2%
   * - Static IR drop, VDD / VSS
     - 0.57% / 0.54%
     - 0.56% / 0.56%
     - 1.71% / 1.74%
     - 1.71% / 1.74%
   * - Power at TT, workload
     - 18.95 mW
     - 19.03 mW
     - 161.13 mW
     - 161.92 mW
   * - Setup at SS / hold
     - +43.8 / +12.4 ps
     - +45.8 / +13.6 ps
     - +157.4 / +12.6 ps
     - +145.9 / +15.9 ps

The top spends 398 more hold buffers and delay cells than release 1.2.
They follow from the tree, which clocks the slices' registers 22 to 31 ps
after the top's mean, against 6 to 17 ps in release 1.2, so that the
ingress ports, whose budgets count from the top's mean, need more delay
into the slices. ``flow/mre_top/cts_post.tcl`` delays a slice's clock pin
only where its registers run early. This is listed as open.

Release run
-----------

A fresh clone of ``764fb35`` with an empty build folder built both levels
and ran each level's whole sign-off with ``--release``, then ``make checks``
and ``make handoff`` (the steps of ``make signoff``, run one by one so that
release 1.4's run could go beside the top's):

::

   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat_timing: func setup_ss worst slack 121.0 ps at u_unicast.north_q[1]$_DFFE_PP_/D
   flat_timing: func hold_ff worst slack 14.0 ps at u_slice0/u_hol.head_q[250]$_DFF_P_/D
   coupled_timing: PASS every class meets setup at SS and hold at SS and FF with coupling, 2 modes
   ir_sum: VDD       1.71     0.65    2.37     3.00  pass
   ir_sum: VSS       1.74     0.60    2.34     3.00  pass
   checks: PASS

Hold budgets of the slice
-------------------------

The slice's inner-edge hold budgets were derived from release 1.1's flat
arrivals. ``make slice-hold-budget-check`` takes the earliest arrival at each
slice input, over the eight copies, from release 1.3's routed levels at FF
and compares it with the committed budgets, writing nothing. Run on the
layouts rebuilt on the new machine (see Rebuilt on a new machine), it gives:

* two committed budgets above the earliest arrival: ``xbo_beat[53]`` by
  2.4 ps and ``arb_gnt[4]`` by 2.0 ps;
* 43 of the 158 budgets less than the derivation's 10 ps margin below the
  arrival (the next least gaps 0.8, 1.9 and 2.5 ps), so the check says FAIL
  for 43 in each of the two slice SDCs.

An earlier version of this record gave a least gap of 0.5 ps and 26 budgets
under the margin; the run that made those figures is not on record, and
this run, on the same layouts, does not give them.

The budgets were not derived again, because the slice would then have to be
laid out again. The old ones still hold where it counts: the flat timing
check of the same layouts times every path across both levels at FF with
the real arrivals, and its worst hold slack is +14.0 ps (inside a slice, at
``u_hol.head_q[250]``), so the paths from the two inputs whose budget lies
above the arrival meet hold by at least that much. The slice's hold repair
kept a 10 ps margin over its budgets, which covers the 2.4 ps. The hand-off
budgets are the committed ones, and the integration notes say that the top
of release 1.3 meets them with these two exceptions.

Deck DRC windows
----------------

Seeds 2 to 30 ran on release 1.3's slice (``make drc-review``, two at a
time, about 7.5 minutes each) and all passed. With the whole run's, the 30
runs drew 116 distinct windows of its 168 (``r14/release13_slice_drc_windows.txt``:
36, then 22, 12, 7 and fewer new a seed, one a seed at the end). The
plan's limit of 30 seeds was reached before every window came up. The
reports name only the windows drawn, so the other 52 are known by count
alone; they have not been checked.

Commands
--------

::

   make final-slice views-slice picture-slice layout-top   # fresh clone of 764fb35, empty build folder
   make signoff-slice signoff-top SIGNOFF_ARGS=--release
   make checks
   make handoff HANDOFF_RUN="r14"
   make slice-hold-budget-check
   make -j2 drc-review DRC_LEVEL=mre_slice DRC_SEEDS="$(seq -s ' ' 2 30)" DRC_JOBS=2

Not checked
-----------

The spare cells themselves are not simulated: the census checks their
connections, and sign-off checks the netlists with them in. The spare flops'
scan coverage is nil until an ECO uses one. The slice's early sign-off on
its placed DEF (a CI step) failed on the spare flops' clocks until commit
``76712e9`` (see Rebuilt on a new machine).
