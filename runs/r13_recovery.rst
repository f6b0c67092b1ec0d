r13: recovery of the scan and hold cost, release 1.2
====================================================

Release 1.1 was signed off with a fifth of the slice's cells doing no
work. This run counted the hold buffers and delay cells of release 1.1 by
cause, mended each cause, and made the layouts of release 1.2. The RTL, the
slice outline, the layers, the modes and the specification's limits did
not change, except the locked port entry that lets the top's scan ports
be only constrained in functional mode.

.. image:: pictures/r13_top_routed.png
   :width: 220

.. image:: pictures/r13_slice_routed.png
   :width: 300

Baseline
--------

``make hold-cells`` (``scripts/hold_cells.py``) read release 1.1's final
netlists (``r13/baseline_hold_cells.csv``). A hold buffer is an instance
that the repair named ``hold``, and a delay cell another repeater of the
``HB`` cells. Each cell is classed by the repeater path it sits on: an SI
hop, where every sink is a scan flop's SI pin, a path from an input port or
between a slice and the spine, or the rest.

.. list-table::
   :header-rows: 1

   * - Level
     - Hold buffers
     - Delay cells
     - On SI hops
     - Input buses
     - Rest
   * - ``mre_slice`` (each of 8)
     - 4,049
     - 0
     - 2,336
     - 1,065 (``ing_*`` 592, ``xbo_beat`` 385, CSR 70, other 18)
     - 648 (431 on the RAMs' inputs)
   * - ``mre_top``
     - 835
     - 576
     - 583
     - 764 (ingress ports 721)
     - 64

Three causes were found. The chains were stitched in one serpentine over
the whole level before the clock tree, so that neighbouring flops on a
chain sat under different clock leaves and gates, and most SI hops crossed
a leaf boundary. The SDFHx1 Liberty keeps an unconditional SI setup and hold
arc beside the ones under ``SE``, so functional mode timed every SI hop and
the scan ports at the functional period although ``scan_en`` is held at 0.
The slice's inner-edge inputs had a hold budget of 0 ps, while the top
delivers them 7 to 50 ps after the slice's reference at FF.

Changes
-------

* The chains are stitched again once the clock tree is built
  (``flow/common/scan_restitch.tcl``, both levels). Each leaf's flops
  follow each other by location, and the leaves go region by region (a
  3 x 4 grid on the slice, eight bands along the spine at the top), within
  a region from the latest clock arrival to the earliest, so that a hop
  between leaves launches no earlier than it captures. Only the hop into
  each new region can climb. The chains keep their ports and their lengths
  (2,331, 1,193 and 69 flops).
* Functional mode sets a false path to every SI pin at both levels and
  gives ``scan_in`` and ``scan_out`` a budget of 10 ps, which keeps them at
  or above 0 ns from the mean arrival at every corner (0 ps failed the
  slice's ``sdc`` check by the reference register's offset). ``make
  proof-si`` proves on both routed netlists that no SI pin can change a
  register or output while ``scan_en`` is 0 (each level in about 1 s). The
  repair reads the flow constraints, which take the false path off again,
  so that the shift paths' hold is repaired. The timing views keep the
  ``scan_in`` checks.
* ``make slice-hold-budget`` timed release 1.1's levels flat at FF and
  wrote each inner-edge input's earliest arrival less the slice's mean
  register arrival (``r13/release11_slice_input_arrivals.csv``). Less a
  margin of 10 ps, 158 inputs keep a budget of 1 to 40 ps
  (``xbo_beat`` 1 to 37, ``arb_gnt`` 14 to 40, ``rst_n`` 22, CSR 2 to 15).
  The ingress inputs arrive up to 18 ps before the reference and keep 0.
* The group table's write lines get strong drivers
  (``flow/mre_slice/ram_drivers.tcl``), after the tree and again after the
  repair at global route: a BUFx12f beside each flop or gate that drives a
  line, INVx13 or BUFx16f in place of a small repeater on a line over 6 um,
  and lines over 12 um cut into even pieces by BUFx16f. The screen's limit
  is inversely proportional to the driver's holding resistance, which these
  cells cut from 6,566 ohm to 400 to 600 ohm.
* The top's routed repair keeps a round only where the worst end gains. Its
  worst end was a climbing scan hop between leaves 54 ps apart (4.9 ps with
  coupling), which it did not mend, so both rounds were undone and the
  ECO added nothing. Ends under 10 ps with coupling now get a buffer each
  before the repair (44 ends in the release build), after which its two
  rounds are kept and end at +16.1 ps with coupling.

Attempts
--------

Each attempt was judged at global route on the slice, whose flow takes
about 1.5 minutes, and then with the top and the own checks.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Slice cells, hold buffers at GRT
     - SI hops
     - Setup SS / hold FF at the final stage (flow)
     - Result
   * - A: new order, SI false path, scan port budgets
     - 15,052, 1,948
     - 145
     - +53.8 / +17.5
     - routed with no overflow; the same four M4 spacing marks at the
       RAM's edge as release 1.1
   * - B: A and the inner-edge hold budgets
     - 14,787, 1,683
     - 142
     - +54.0 / +13.0
     - ``xbo_beat`` 463 to 324 hold buffers
   * - C: B and strong write-line drivers (one split at 45%)
     - 15,009, 1,874
     - 143
     - +50.7 / +20.2
     - screen: 4 write lines fail, 18 to 24 um beside a neighbour behind
       INVx13
   * - D: C with lines cut into pieces of 12 um
     - 15,003, 1,825
     - 143
     - +43.5 / +13.2
     - screen passes; taken
   * - E: D and power recovery at global route
     - 14,894, 1,807
     - 143
     - +44.1 / +13.4
     - not taken, see below

The strong drivers cost about 170 hold buffers on the RAM's write inputs,
which need 50 ps of hold and now arrive sooner.

Power recovery (``repair_timing -recover_power 100`` at global route) did
nothing with the model of switching neighbours on. Without it, it swapped
the threshold of 566 cells, resized 264 and removed 114 buffers, and
rebuilt eight logic cones. The slice's TT workload power went from
18.954 mW to 18.931 mW (0.1%). In the power check's table of instances
the RAMs' estimate takes 9.7 mW of 14.2 mW, leakage is 0.52 mW, and the
hold buffers took 0.4 mW in release 1.1, so there is little left for
recovery to take. It was not taken, because it rebuilt logic for a gain of
0.02 mW.

The top was judged with the own checks. With the slice of attempt D, flat
timing with coupling missed hold at FF on ``bus_xbi_beat`` (-0.2 ps),
``port_ingress`` (-2.8 ps) and shift ``port_scan_in`` at SS (-1.4 ps),
all because the routed repair had undone its rounds. With the pad before
the repair, ``port_ingress`` still missed by 2.1 ps, inside ``u_slice7``,
where the slices' views hide 11 ps of coupling. A routed margin of 22 ps
for every end closed it (+0.8 ps) but padded 958 scan hops and raised the
top to 16,452 cells, so the margin stayed at 16 ps and the flow constraints
ask the ingress ports alone for 6 ps more hold.

Release 1.1 and release 1.2
---------------------------

From ``make hold-cells`` on each release's final netlists
(``r13/baseline_hold_cells.csv``, ``r13/release12_hold_cells.csv``), the
whole sign-off runs (cells, power at TT on the workload) and
``count_cells.py`` (SLVT share).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Slice: hold buffers and delay cells
     - 4,049
     - 1,825
   * - Slice: on SI hops
     - 2,336
     - 143
   * - Slice: on ``xbo_beat``, ``ing_*``, CSR and other inputs
     - 385, 592, 70, 18
     - 343, 437, 76, 11
   * - Slice: rest (RAM inputs and register to register)
     - 648
     - 815
   * - Slice: cells, SLVT share
     - 17,025, 0.5%
     - 15,003, 0.5%
   * - Slice: power at TT
     - 18.94 mW
     - 18.95 mW
   * - Top: hold buffers and delay cells
     - 835 and 576
     - 568 and 266
   * - Top: on SI hops
     - 583
     - 21
   * - Top: cells, SLVT share
     - 16,917, 6.5%
     - 15,406, 2.8%
   * - Top with its slices: cells
     - 153,117
     - 135,430
   * - Top with its slices: power at TT
     - 161.32 mW
     - 161.13 mW

The cells that went did little switching in the workload: the hold
buffers of release 1.1's slice took 0.40 mW of its 14.1 mW of cell power,
and the new strong drivers take 0.06 mW, so the power stayed where it was.
The slice's setup slack fell from +78.2 to +43.8 ps. Its worst path now
runs from ``xbo_beat[13]`` through the input buffer and four hold buffers
that the bit's 3 ps budget still needs, into ``u_egress.station_q[13]``;
the input's budget of 841 ps leaves it nothing more to give.

Release run
-----------

Commands, in a fresh clone of ``b76f315`` with an empty build folder, on
the 15-core build machine:

::

  make signoff SIGNOFF_ARGS=--release     # 99 min 6 s
  make handoff HANDOFF_RUN="r13"          # 3 min 12 s, read-back PASS
  make test-checks                        # 19 min 39 s, 32 passed, 0 failed

The figures above were recorded before, from the same layouts built in the
working checkout (``make record-slice``, the slice's whole run, ``make
record-top``). The flow is deterministic at a fixed thread count, and the
clone's layouts gave the same cell counts and stage figures.

Both whole runs said SIGNOFF PASS with the release bars, the top's levels
check reading the slice's whole run and its record check the committed
figures::

  SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 3517 s    (mre_top, 342 of 1,710 windows)
  PASS  mutants      2 of 2 items passed, 2280 s    (mre_top, 29 of 30 and 20 of 20)
  PASS  record       16 of 16 items passed, 0 s     (mre_top)
  SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks of the same run (``build/checks/checks.log``)::

  ir_sum: VDD       1.71     0.62    2.32     3.00  pass build/checks/ir_copies/u_slice5/report.json
  ir_sum: VSS       1.74     0.60    2.33     3.00  pass build/checks/ir_copies/u_slice5/report.json
  flat_timing: PASS setup at SS and hold at SS and FF met flat in 2 modes
  coupled_timing: PASS every class meets setup at SS and hold at SS and FF with coupling, 2 modes
  coupling_screen: PASS
  proof_si: PASS mre_slice, no SI pin reaches a register or output
  proof_si: PASS mre_top, no SI pin reaches a register or output
  checks: PASS

``make test-checks`` then ran every own check on its good input and on
each bad input in the same clone: ``32 passed, 0 failed``. The coupled
timing's good input, which release 1.1's layouts failed, passes.

Worst paths in short:

* Slice setup at SS, +43.8 ps: ``xbo_beat[13]`` at its 841 ps budget,
  through the input buffer and four hold buffers, into
  ``u_egress.station_q[13]``.
* Top setup at SS, +157.4 ps: ``uc_hold[6]`` at its 650 ps budget into
  ``u_unicast.north_q[6]``.
* Flat hold at FF, +12.0 ps: into ``u_slice1/u_hol.head_q[104]``.
* Flat hold at FF with coupling, +1.7 ps (16.2 ps quiet): from
  ``ing7_beat[103]`` through the top's and the slice's input buffers and
  three hold buffers into ``u_slice7/u_ingress.station_beat_q[103]``.
* Flat setup at SS with coupling, +19.8 ps, inside ``u_slice4`` into
  ``u_ingress.entry_check_q[16]``.

What was not run or stays open: power recovery (above), further deck DRC
seeds on release 1.2 (the whole runs' samples only), and the equivalence
proofs of the two surviving slice mutants, which were undecided in r12 and
were not run again.

Deck DRC review of release 1.1
------------------------------

Twenty-one further seeds (``make drc-review``, seeds 2 to 22, one at a
time at two processes, about 480 s each) ran on release 1.1's slice in its
own clone. Every one passed with no judged marker, and together with the
whole run's seed they drew 111 of the slice's 168 windows
(``r13/release11_drc_windows.txt``). Each late seed added about one, and
few windows over the RAMs come up. ``scripts/drc_windows.py`` named a
window by the centre of its cell layer's shapes, which the windows over
the RAMs share (a sliver of a row's end), and so counted 105. It now names
a window by the extent of its shapes on every layer, fails where two
windows of one run cannot be told apart, and has cases of its own (``make
test-drc-windows``, in CI), on which the former script counts 1 window
where there are 3. No further seed ran on the top, where one seed takes
about 2.3 hours at two processes.
