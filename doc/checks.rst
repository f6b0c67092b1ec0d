Project checks
==============

Ashford-MRE is signed off at two levels, the ``mre_slice`` partition and the
``mre_top`` spine with its eight slices. The sign-off command covers most
targets. The checks below cover the rest: they simulate the final netlists,
compare the layout with the bus plan and the pin order tables, and add up the
figures that the two levels share. Each check reads the final files of both
levels (``build/mre_slice/final/`` and ``build/mre_top/final/``), writes its
work under ``build/checks/``, prints its progress and ends with one ``PASS``
or ``FAIL`` line. A check fails when an input is missing or a line of it
cannot be read.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - What it measures
     - Limit
     - Target
   * - Scan shift
     - Traces every chain from its ``scan_in`` bit to its ``scan_out`` bit
       through the SI pins (the slice's 2 chains, and the top's 19 with the
       slices read as their netlists), then shifts a random pattern through
       all chains at once in Verilator with ``scan_en`` and ``test_mode``
       high. Each output must repeat its input after the chain's length,
       inverted where the chain has an odd count of QN stages and inverters
     - every chain shifts
     - ``check-scan`` (``check-scan-slice``, ``check-scan-top``)
   * - Outputs after reset
     - Holds reset, then runs 300 (slice) or 400 (top) idle cycles in the
       four-state simulator from an unknown start. ``core_rst_n``,
       ``ingN_credit``, ``egrN_valid``, ``uc_sof``, ``pready`` and
       ``pslverr`` at the top, and ``arb_req``, ``arb_credit``,
       ``ing_credit`` and ``egr_valid`` at the slice, must be 0 or 1 in every
       cycle after release
     - no unknown control output
     - ``check-reset-x`` (``check-reset-x-slice``, ``check-reset-x-top``)
   * - Cell mix and clock tree
     - SLVT and LVT share of the standard cells (taps, fill and macros
       left out) and utilization from each level's final DEF. Clock
       insertion delay (the mean latest arrival at the level's own flops)
       and skew (latest less earliest arrival) of each clock at SS, from
       the level's netlist and SPEF in ``sta``, with the slices as their
       timing views at the top
     - SLVT at most 25% of the cells per level. Utilization, insertion delay
       and skew are reported, since the specification gives them no limit
     - ``check-cell-mix``
   * - IR drop of both levels
     - Adds the static drop of the top and of the slice per rail, read from
       the ir items of each level's sign-off report. The slice's own run
       feeds the master where the top's via stacks land on ``u_slice0``;
       the slice's ir check runs once more for each of the other seven
       copies (``ir-copies``), fed where the stacks land on that copy as
       it sits in the top, four of them upside down, and the worst slice
       report of each rail is added. A report made from another DEF than
       the final one, or a drop that failed its own level's limit, fails
     - 3% per rail, the two levels together
     - ``check-ir``
   * - Bus plan
     - Reads the bus table of the bus plan and compares each bus with the
       top's DEF and the slice's: the pin count, the register at the slice
       pin and at the spine end by instance name, stations and latency in
       cycles per slice, repeaters per bus and slice, the routed layers
       (M1 to M3 count as pin access) and the slice's pin layers, and that
       no slice output is driven from a slice input (feedthrough)
     - the bus plan
     - ``check-bus-plan``
   * - Fixed latencies
     - Simulates the top with its slices in the four-state simulator, sends
       one cell to egresses 0, 2 and 5, and notes the first cycle in which
       each register of the slot timeline shows it: R, REQ, G, GP and the
       updated R for the residue loop, and G, XI, XO, EI and the egress
       buffer for the copy path. The register names are read from the
       specification's table and found in the netlist
     - residue 4 cycles, copy 6 cycles; both must also equal the cycles of
       the slot timeline
     - ``check-latency``
   * - Flat timing
     - Times the top with its eight slices flat in ``sta``, each level with
       its own netlist and SPEF (the slices by ``read_spef -path``), in both
       modes, for setup at SS and hold at SS and FF, and prints the worst
       slacks and their endpoints next to each level's own, and the clock
       arrival at each level's flops
     - no negative slack
     - ``check-flat-timing``
   * - Flat timing script alone
     - The same script on the slice alone, with the slice's own figures
       beside it, so that a difference between the timer and the layout
       tool shows
     - no negative slack
     - ``check-flat-timing-slice``
   * - Coupled timing
     - Times the top with its eight slices flat in the layout tool, from
       the same netlists and SPEFs as flat timing, in both modes at SS and
       FF, first without and then with the layout tool's model of switching
       neighbours (see `Coupled timing`_). Each bus of the bus plan, the
       slices' own paths, the spine's own paths and each port interface is a
       class. For each class and check it prints the worst slack in both
       states, and it writes ``results.csv`` with the worst coupled endpoint
       and the nets whose stages lose most slack along the class's ten worst
       coupled paths, each timed again without the model along the same pins
     - no negative coupled slack, setup at SS, hold at SS and FF. A class
       with no timed path in a mode (the scan inputs in functional mode,
       whose only ends are false) is named as such
     - ``check-coupled-timing``
   * - Coupling screen
     - Screens every static and quasi-static net of both levels for a
       glitch from its neighbours: the resets (the reset ports, the reset
       block's outputs, the slices' reset inputs and the slice's reset
       registers), ``scan_en`` and ``test_mode``, the clock gates' enables,
       the CSR lines into the slices and the group table's write-side pins,
       each followed through buffers and inverters. For each net it takes
       the coupled share of total capacitance from the SPEF, its longest
       run beside one neighbour on the next track from the DEF's wires, and
       its driver's holding resistance from the Liberty tables (see
       `Coupling screen`_). It writes ``victims.csv`` with every net
     - no net with a coupled share over 0.25 and a run over its length
       limit
     - ``check-coupling-screen``
   * - Scan input proof
     - Proves on each level's final netlist that, with ``scan_en`` at 0, no
       scan flop's SI pin can change a register or an output: a copy with
       every SI pin on a free input of its own is proved equal, register by
       register, to the netlist. At the top the slices are boxes, and the
       copy ties each slice's ``scan_en`` pin low, so that the top's run
       also shows that the top holds it at 0. This is the proof of the
       functional-mode false path to the SI pins (the tools' README, section
       Scan input proof, gives the tool and its settings)
     - proved, exit 0, within 1,200 s
     - ``proof-si`` (``proof-si-slice``, ``proof-si-top``)
   * - Pin order
     - Reads every signal pin of the top's DEF (its edge, from where its
       shape meets the die area, its layer, placed location and place in
       the order along the edge) and compares it with the committed
       listing that goes with "Pin order of the port logic". The summary
       tables of that page must equal the ones the DEF gives. A signal pin
       that belongs to no port interface fails. ``make pin-order`` writes
       both files again after a run
     - every pin on the same edge and layer, within 1 nm of its listed
       position, at the same place in the order
     - ``check-pin-order``
   * - Liberty views
     - Compares every port arc of the SS, TT and FF views of both levels
       in ``build/handoff/`` with ``sta`` on the level's final netlist and
       SPEF at the same corner, read with the constraints that the views
       were written from (the functional SDC without its driving cells).
       The arcs are setup and hold of each input at each data edge, and
       the earliest and latest clock-to-output delay of each output.
       Every input is timed
       at a slew of 0 ps, which is the tables' first index, and one in four
       again at 30 ps, between two indices. An output is read at its own
       pin capacitance in the view plus the 5 fF of the SDC. An arc that
       only one side has fails. The differences go to
       ``build/checks/liberty/differences.csv``
     - 8 ps on every arc, derived under "Liberty tolerance"
     - ``check-liberty``
   * - Hand-off constraints
     - Searches each SDC that ``make handoff`` writes (both levels, both
       modes) for a ``source`` command, ``/opt/`` and ``at_mean_arrival``,
       then reads it in a fresh ``sta`` session with the level's final
       netlist linked
     - no match, and no warning or error while the SDC is read
     - ``make handoff``, or ``handoff-sdc-read`` on one file

``make checks`` runs all of them in turn and ends with one verdict.

Two scripts report figures without a bar. ``make hold-cells`` counts the
hold buffers (instances that the repair named ``hold``) and delay cells
(other repeaters of the ``HB`` cells) of both final netlists by class: SI
hops, where every sink is a scan flop's SI pin, each input port or bus
between the top and a slice that reaches the cell through repeaters, and
the rest. A cell that fits two classes counts in the first of SI hops,
input port, from a slice, to a slice. ``make slice-hold-budget`` times the
top with its slices flat at FF, writes the earliest arrival at each slice
input over the eight copies less that copy's mean register clock arrival,
and writes the slice's inner-edge hold budgets from it into both slice
SDCs (the interface's hold budgets, less ``BUDGET_MARGIN``). The
hand-off constraints are checked by ``make handoff`` as it writes them, and
``make test-handoff`` runs that check, the GDS, bump and read-back steps of
the hand-off on their own bad inputs in ``tests/cases/handoff/``.

Liberty tolerance
-----------------

The views are written by the layout tool with ``write_timing_model``, one
corner per session, and the check compares them with ``sta``. Their
constraint arcs hold the block's derates, while their delay arcs are
nominal, so that a chip-level timer derates them like any cell's. The
check therefore times the outputs with the derates of the SDC removed.
Neither kind holds the block's clock uncertainty.

A correct view still differs from ``sta`` by three amounts, which the
tolerance adds up:

.. list-table::
   :header-rows: 1

   * - Source
     - Bound
     - How it is known
   * - Linear interpolation between the indices of a table
     - 0.7 ps
     - (x - x0)(x1 - x)/2 times the table's second difference at each
       compared point, the largest over all arcs of the six views
   * - The two timers on ordinary paths, and the two decimals of the views
     - 1.7 ps
     - the largest difference of the six views, ``rst_n`` of the top left
       out
   * - A cell that the two timers time differently
     - 5.5 ps
     - setup of ``rst_n`` of the top at SS, the largest difference found.
       The layout tool gives the OA222x2 cell on that path 77.4 ps, cell
       and wire, and ``sta`` 72.3 ps. The cause was not isolated

The sum, 7.9 ps, is rounded up to 8 ps. The bounds were measured on the
final layouts of run r08. On those of release 1.0 (run r11), whose top has
other hold cells, the differences were:

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Arcs compared
     - Setup and hold (ps)
     - Clock to output (ps)
   * - ``mre_slice``
     - SS
     - 3,816
     - -0.2 to +0.3
     - -1.1 to +0.8
   * - ``mre_slice``
     - TT
     - 3,816
     - -0.2 to +0.3
     - -0.6 to +0.5
   * - ``mre_slice``
     - FF
     - 3,816
     - -0.1 to +0.1
     - -0.4 to +0.3
   * - ``mre_top``
     - SS
     - 14,716
     - -0.3 to +0.6, ``rst_n`` +5.5
     - -1.2 to +1.5
   * - ``mre_top``
     - TT
     - 14,716
     - -0.2 to +0.7, ``rst_n`` +3.6
     - -0.7 to +0.8
   * - ``mre_top``
     - FF
     - 14,716
     - -0.2 to +0.4, ``rst_n`` +2.6
     - -0.5 to +0.7

The bad inputs lie well outside it. The slice's FF view compared as its SS
view differs by more than 8 ps on 3,784 of its 3,816 arcs, and by 194 ps or
more on every output. Parasitics three times over move every arc of the
slice's SS view by 38 ps or more.

Coupled timing
--------------

No sign-off check on this build machine analyses crosstalk, so the
coupled timing comes from the layout tool's own model, which counts how
neighbours whose timing windows meet a net put its late edges off and bring
its early edges forward. The model is set to count coupled routed wires
alone: the coupling factor is 2, which the tool describes as what a
sign-off crosstalk analysis finds, and the factors on late and early data
are 1, so that the tables stay as they are. The tool's fitted terms (its
stacked-input delays, arc weights, edge kicks and the gate's share of early
edges) and its layout parts are left out, because they have no basis in
the wires. With the fitted terms in, release 1.0's worst coupled setup
read 76 ps worse.

The model puts each net's late edges off by the share of wire in its load
and by the timing windows of the nets around it, and brings early edges
forward by that share, the input's slew and the gate. It does not read the
coupling capacitances of the SPEF: with every one of them in both SPEFs
turned into a ground capacitance on its own node, every figure of the
check stayed the same to 0.1 ps (run r12). It therefore gives no credit for
spacing or shielding, and a long net loses time even where the extraction
found no neighbour beside it. It does not model a glitch on a quiet net or
the logical correlation of aggressors. The same model steers the slice's
setup and hold repairs after the clock tree and at global route, the top's
setup repairs there, and the top's routed repair of both. It is taken off
before each stage writes its database, so that the timing views, the stage
reports and sign-off stay uncoupled.

The top's repairs see each slice through its timing view, which is
uncoupled, so the coupling of the slices' own wires on a port path shows
only in this flat check.

Coupling screen
---------------

The layout tool has no noise report, and no sign-off check on this build
machine analyses glitches, so ``scripts/coupling.py screen`` screens the
nets where a glitch would be captured or act at once. A neighbour that
switches with an edge of time t_r drives a current of C_c VDD / t_r into
the victim through their coupling capacitance C_c, and the victim's driver
holds it through its resistance R. With C the victim's total capacitance,
the peak of the glitch is

  V / VDD = (R C_c / t_r) (1 - exp(-t_r / (R C))),

which is at most the smaller of the coupled share C_c / C and R C_c / t_r.
The screen takes a quarter of VDD as the most that a receiving gate may see,
half of the half-supply switching point of the kit's cells. A net can then
fail only if its coupled share exceeds 0.25 and the run beside its worst
neighbour is longer than

  L_max = 0.25 t_r / (R c),

where c is the coupling per um of run on the next track of that layer. The
screen fails a net when both hold. Its figures:

* t_r is 4 ps, and the screen fails if the FF timing reports of either
  level hold a faster edge, so that no neighbour is taken slower than one
  the timer saw.
* R is the steepest slope of the driver's delay tables over load, at SS;
  a port is driven by the SDC's driving cell, ``BUFx4_ASAP7_75t_R``.
* c is the median, over the pairs of nets that share one layer only and
  run 1 um or more side by side, of their coupling capacitance in the SPEF
  over their run, with both levels' pairs pooled, since they share the
  stack and the extraction rules. On release 1.0's layouts it was 93 to
  109 aF/um from M2 to M7 (run r12).
* A run is the length that two nets' wires overlap on neighbouring tracks
  of one layer, from the routed DEF.

The screen is pessimistic. It takes every neighbour as switching at the
fastest edge of the layout, at any time, where most of them switch once a
cycle just after the clock and far slower on long wires; it counts the
share of all neighbours against the run of the worst one; and it does not
follow a glitch through the gate that receives it. Every register of both
levels, the resets' included, is clocked, and the clock gates' latches are
closed while the clock is high, so a glitch right after the clock edge
settles before it is sampled; the screen does not use that either. A net
that fails the screen is therefore not shown to fail; a net that passes
it is safe from a single neighbour.

Inputs before the top is final
------------------------------

Until the top is routed, ``check-bus-plan`` reads the placed top, which
``make check-placed-top`` writes as a netlist and DEF under
``build/checks/placed_top/``. It judges the registers, stations, latency,
repeaters and feedthroughs there, and fails on the layers, which need
routing. ``check-latency`` simulates the synthesized top netlist with the
final slices until the top's final netlist exists, and says so in its
output. The synthesized netlist keeps the RTL register names. The other
checks of the top fail until its final files exist. You can point them at
the placed top to try them, for example::

    make check-placed-top
    make check-scan-top CHECK_TOP_NETLIST=build/checks/placed_top/mre_top.v

The variables ``CHECK_SLICE_NETLIST``, ``CHECK_TOP_NETLIST``,
``CHECK_TOP_DEF`` and the like in ``scripts/checks.mk`` name every input.
The simulations and the timer run on the cores given by ``CHECK_CPUS``
(three by default).

Bad inputs
----------

``make test-checks`` runs every check on its good input, which must pass,
and on each bad input of ``tests/cases/``, which must fail with a given
line. A bad input is either a small file kept there or a script there that
writes a faulty copy of a build product under ``build/checks/cases/``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
   * - Scan shift
     - ``tie_scan_enable.py``: one scan flop's SE tied low
     - a chain whose output does not repeat its input
   * - Scan shift
     - ``cut_chain.py``: one scan flop's SI tied low
     - a chain that cannot be traced
   * - Outputs after reset
     - ``unreset_output.py``: the ``egr_valid`` register fed from an
       undriven net
     - ``egr_valid`` unknown
   * - Cell mix
     - ``slvt_swap.py``: every third cell of the slice DEF in SLVT
     - SLVT over 25%
   * - IR drop
     - ``top_over.json``, ``top_unreadable.json``, ``slice_copy_high.json``,
       ``slice_copy_failed.json``, and no top report
     - VDD over 3%, an item that cannot be read, a copy whose drop takes
       the sum over 3%, a copy that failed its own limit, a missing report
   * - Bus plan
     - ``wrong_latency.rst``: a plan with a station and two cycles on
       ``arb_req``
     - a latency that differs from the plan
   * - Fixed latencies
     - ``add_station.py``: one more register on ``xbo_beat`` and
       ``xbo_valid`` of ``u_slice2`` in a copy of the top netlist
     - a copy latency that differs from the plan at egress 2
   * - Fixed latencies
     - ``add_station.py --depth 4``: four more registers there
     - a copy latency over the limit at egress 2
   * - Flat timing
     - ``scale_spef.py``: the slice's capacitances and resistances ten
       times over
     - negative setup slack
   * - Coupled timing
     - ``coupled_timing/unknown_pin.rst``: a bus plan that names
       ``xbi_data``, a pin the slice lacks
     - the bus named as having no slice pin
   * - Coupled timing
     - ``flat_timing/scale_spef.py --factor 3``: the slice's capacitances
       and resistances three times over
     - negative coupled setup slack on the slices' own paths, where the
       good layout has none
   * - Coupling screen
     - ``coupling/scan_en_long_run``: the top's ``scan_en`` net 14 um beside
       another on the next track, at a share of 0.56
     - the one net named
   * - Coupling screen
     - ``coupling/diagonal_wire``, ``unknown_master``, ``slice_without_gate``:
       a wire that cannot be read, a driver with no Liberty cell, a slice
       with no clock gate
     - fails without judging a net
   * - Pin order
     - ``swap_bits.py``: ``ing2_beat[5]`` and ``ing2_beat[6]`` on each
       other's location in a copy of the top's DEF
     - both pins named as differing from the listing
   * - Liberty views
     - the slice's FF view compared as its SS view
     - arcs over 8 ps at ``mre_slice`` SS
   * - Liberty views
     - ``flat_timing/scale_spef.py --factor 3``: the slice's capacitances
       and resistances three times over
     - arcs over 8 ps at ``mre_slice`` SS

``slice_within.json`` and ``top_within.json`` are reports of the same form
within the limit, on which the IR check must pass. Their figures are made
up for the test.

The coupling screen's cases are small layouts of their own, run by ``make
test-coupling-screen`` and in CI rather than by ``make test-checks``. The
same holds for the scan input proof (``make test-proof-si``: a netlist
whose middle flop takes an inverted ``scan_en`` must fail at that flop and
its good twin must be proved), the hold-cell census (``make
test-hold-cells``: two small netlists with their expected counts, and a
truncated netlist, a duplicate module, a top without its slice and a level
without hold cells, each of which must fail) and the hold budget script
(``make test-slice-hold-budget``: arrivals from two slices must give the
expected block, and arrivals that lack a slice must fail). In
``coupling/scan_en_short_run``, on which the screen must pass, the same
``scan_en`` net keeps a share of 0.31, but its neighbour is two tracks away
except for its last 4 um, which is under the length limit.

Not covered
-----------

* The scan check shifts only. It does not capture, and it does not test the
  chains in the ``pclk`` domain at their own clock, since both clocks shift
  as one.
* The latency check follows one cell from ingress 0. The other ingresses
  use the same registers of their own slices, and are not simulated.
* The bus plan check takes pin access on M1 to M3 as free. It counts
  repeaters but does not compare them with a number, since the plan gives
  none.
* The cell mix check has no limit for utilization, insertion delay and
  skew. The skew it gives is the whole spread of arrivals, not the skew
  between launching and capturing flops of a path.
* ``sta`` and the layout tool's timer give different figures on the same
  netlist and SPEF, by some picoseconds. The flat timing check judges by
  ``sta`` alone.
* In the flat run the port budgets count from the mean clock arrival over
  the flops of both levels, because the constraints measure it on the
  whole netlist. The top on its own counts its own flops only, so the port
  paths of the two runs differ.
* A bus whose ends the bus plan describes in words, without an instance
  name, fails the bus plan check. The check prints the registers it found,
  so that the plan can name them.
* The Liberty check compares port arcs at two input slews and the SDC's
  output load. It does not compare the clock pins' arcs (minimum period,
  pulse width, clock tree latency), and it times one input in four at the
  second slew.
* A view that differs from its layout by less than 8 ps on every arc
  passes the Liberty check, so a small change to the layout after the views
  were written can go unseen.
