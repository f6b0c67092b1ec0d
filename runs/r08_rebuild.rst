r08: both levels rebuilt from an empty build folder, and the IR drop of every slice copy
========================================================================================

Both levels were laid out again from the committed files of commit
``633b283`` into an empty ``build/`` on a new machine, and each ran through
its whole ``signoff run``. The own checks then ran on the same build, with
the IR check of commit ``2be63c2``, which measures every slice copy. Nothing
in the RTL, the constraints or the flow changed between r07 and this run.
The slacks, IR drops and power in this record are estimates, because the
SRAMs are timed from their typical-only view derated 10% and their power is
the specification's estimate. The top's own slacks also rest on each slice's
Liberty view and abstract.

.. image:: pictures/r08_top_routed.png
   :width: 300

.. image:: pictures/r08_slice_routed.png
   :width: 300

What ran
--------

These are the targets that ``make results`` runs one after the other. Here
the slice's sign-off ran beside the top's layout, to save time, and the
other steps ran one after another. ``make results`` itself was not run as one
command. Times are wall-clock times on this machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Wall time
     - Outcome
   * - Slice layout
     - ``make final-slice views-slice picture-slice``
     - about 2 minutes
     - GDS, abstract, three timing views, 16,062 cells
   * - Top layout
     - ``make final-top picture-top``
     - about 7 minutes
     - GDS with the slices merged, hold ECO, 17,701 cells
   * - Slice sign-off
     - ``make signoff-slice`` (six threads)
     - 12 minutes
     - SIGNOFF PASS, 28 passed
   * - Top sign-off
     - ``make signoff-top`` (four threads)
     - 85 minutes, the deck DRC last
     - SIGNOFF PASS, 30 passed
   * - Slice IR at each copy
     - ``make -j 3 ir-copies``
     - about 22 minutes
     - seven runs of the slice's ir check, all pass
   * - Own checks
     - ``make checks``
     - 8 minutes
     - ``checks: PASS``

Reproduction
------------

Every sign-off figure of both levels came out equal to r07 to the digits
that the reports give:

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Slice setup / hold slack (ns)
     - 0.083518 / 0.0086
     - 0.083518 / 0.0086
   * - Slice power at TT (mW)
     - 18.823
     - 18.823
   * - Top setup / hold slack (ns)
     - 0.076616 / 0.005236
     - 0.076616 / 0.005236
   * - Top power at TT (mW)
     - 160.45
     - 160.45
   * - Top IR drop, VDD / VSS
     - 1.86% / 1.72%
     - 1.86% / 1.72%
   * - Flat timing: setup SS, hold SS, hold FF (ps)
     - +81.0, +31.5, +3.4
     - +81.0, +31.5, +3.4

Slice, ``signoff run signoff/mre_slice.toml``::

  PASS  slack        36 of 36 items passed, 140 s
  PASS  ir           2 of 2 items passed, 599 s
  PASS  gatesim      24 of 24 items passed, 659 s
  PASS  drc          3 of 3 items passed, 670 s
  PASS  mutants      2 of 2 items passed, 705 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, ``signoff run signoff/mre_top.toml``::

  PASS  slack        36 of 36 items passed, 522 s
  PASS  ir           2 of 2 items passed, 1499 s
  PASS  gatesim      24 of 24 items passed, 1959 s
  PASS  mutants      2 of 2 items passed, 3418 s
  PASS  drc          3 of 3 items passed, 5148 s
          note: the deck ran on 342 of the die's 1710 windows; --seed draws others
          note: 131086 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

IR drop of every slice copy
---------------------------

The slice's own run feeds its grid where the top's via stacks land on
``u_slice0``. The other seven copies sit at other heights, and four of them
upside down, so the top's M8 straps cross each one at other places of its
own grid. ``flow/mre_slice/power_sources.py`` now reads each copy's place
and orientation from the top's DEF and writes the feed points for it; the
rows it gives for ``u_slice2`` were compared with the heights of the
``VIA56`` stacks that the top's DEF places over that copy (a one-off query of
its special nets, not a committed check), and agree. ``make ir-copies`` runs the slice's ir
check once for each copy, with a configuration that differs from
signoff/mre_slice.toml only in its feed points:

.. list-table::
   :header-rows: 1

   * - Copy
     - Place
     - VDD drop
     - VSS drop
   * - ``u_slice0``
     - y 422.016 um, N (the slice's own run)
     - 0.557%
     - 0.505%
   * - ``u_slice1``, ``u_slice5``
     - y 286.032 um, N and FN
     - 0.635%
     - 0.562%
   * - ``u_slice2``, ``u_slice6``
     - y 150.024 um, FS and S
     - 0.510%
     - 0.475%
   * - ``u_slice3``, ``u_slice7``
     - y 14.040 um, FS and S
     - 0.573%
     - 0.540%
   * - ``u_slice4``
     - y 422.016 um, FN
     - 0.557%
     - 0.505%

Copies mirrored east to west meet the same rows as their partners and gave
the same figures, as they should. The worst copies, ``u_slice1`` and
``u_slice5``, drop 14% more on VDD than the master as it was measured, and
stay within the slice's limit of 0.75%. The summed check now adds the worst
copy to the top's drop: 2.49% on VDD and 2.29% on VSS, against 3% (r07,
master only: 2.41% and 2.23%).

Own checks
----------

``make checks`` on commit ``2be63c2`` and this build::

  scan_shift: PASS 2 chains
  scan_shift: PASS 19 chains
  reset_x: PASS 4 outputs known after reset
  reset_x: PASS 20 outputs known for 400 clk cycles after reset
  cell_mix: PASS SLVT at most 25% of the cells at 2 levels
  ir_sum: VDD       1.86     0.64    2.49     3.00  pass build/checks/ir_copies/u_slice5/report.json
  ir_sum: VSS       1.72     0.56    2.29     3.00  pass build/checks/ir_copies/u_slice5/report.json
  bus_plan: PASS 9 buses as planned
  latency: PASS both fixed latencies as planned and within the limits
  flat_timing: PASS setup at SS and hold at SS and FF met flat in 2 modes
  checks: PASS

Bench change and the whole runs after it
----------------------------------------

The bench's waits for cells entered and delivered read totals taken at the
last falling clock edge, so cells queued after that edge could let a wait
return at once (tb/README.rst, Known weaknesses). Each wait now lets a
falling edge pass first (commit ``c101465``). The top's bench, coverage and
mutants checks (``signoff run signoff/mre_top.toml --only
lock,design,bench,coverage,mutants``) gave the same figures as before:
16 of 16 bench items, 97.3% of lines and 99.5% of branches, 29 of 30 and 20
of 20 mutants. Both whole runs were then made again on commit ``c101465``,
with the layouts of this record:

Slice, ``make signoff-slice`` (three threads)::

  PASS  mutants      2 of 2 items passed, 1237 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Top, ``make signoff-top`` (four threads, 88 minutes)::

  PASS  mutants      2 of 2 items passed, 3336 s
  PASS  drc          3 of 3 items passed, 5248 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures of both runs again equal r07's. ``make check-ir`` on the new top
report gave the same sums as above.

Deck DRC on more windows
------------------------

A sign-off run checks the deck on a sample of windows, drawn by a seed.
``make drc-review`` runs ``signoff run --only drc`` with further seeds and
counts the distinct windows over the runs (``scripts/drc_windows.py``, which
tells a window by the centre of its cell layer, and fails on a run whose
drc did not pass; in a one-off run it failed as it should on a copy of a
seed's report with the drc status set to fail). Every run passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows a run
     - Distinct windows covered
     - Windows of the die
   * - ``mre_slice``
     - 1 (the whole run) to 10
     - 36
     - 92
     - 168
   * - ``mre_top``
     - 1 (the whole run) to 5
     - 342
     - 969
     - 1,710

At the slice, seeds 7 to 10 added 0, 3, 1 and 1 new windows, so the draw
seems to favour about 92 of the 168 windows, and further seeds would add
little. At the top, each seed still added 126 or more. A sixth top seed was
stopped unfinished to leave the cores to the whole run, and counts for
nothing here. Two of the top's first run's 342 windows share a centre with
another, so the counts can be one or two low.

Not run or not checked
----------------------

* ``make results`` was not run as one command; its five steps were, as
  above.
* The deck DRC was run on 92 of the slice's 168 windows and 969 of the
  top's 1,710; the other windows were not checked. Two top seed runs started
  together in one checkout raced on the slice views' stamp file and one of
  them stopped before it ran; each top ``make`` must run alone.
