Integration notes
=================

The engine is delivered as one hard block, ``mre_top``, with its eight
``mre_slice`` partitions inside its GDS. This page tells you what to connect
around it, which views to use and how each was made and checked. Figures
name the run that made them. Run r11 is release 1.0, run r12 made the
layouts and the crosstalk figures of release 1.1, run r13 those of release
1.2, run r14 those of release 1.3 (spare cells), run r15 release 1.4 (the
egress drop as a metal-only change of release 1.3's top) and run r16
release 1.5, whose top is laid out again from its RTL with the core reset
mends (the table of runs).

Making the views
----------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - builds both levels from the committed files to GDS, the top's hold
       ECO included, runs the whole sign-off of the slice and then of the
       top, and the project's own checks, and ends with one verdict line
       for each level and one for the checks. ``SIGNOFF_ARGS=--release``
       gives both whole runs the release bars, which compare their figures
       with runs/signoff.csv
   * - ``make record-slice``, ``make record-top``
     - write a new layout's figures into runs/signoff.csv, to be committed
       ahead of a release run; the top's after the slice's whole run
   * - ``make handoff``
     - writes ``build/handoff/`` from the last routed databases, with a
       manifest, and reads the top's views back in a small chip-level
       session
   * - ``make checks``
     - the project's own checks (Project checks), among them the Liberty
       views against their layouts and the pin order against the routed top
   * - ``make clock-reference``
     - the clock reference of the port budgets below, from the final
       databases
   * - ``make pin-order``
     - writes the pin order tables (Pin order of the port logic) from the routed top

Hand-off views
--------------

``make handoff`` writes these files into ``build/handoff/`` with a
manifest (``MANIFEST.txt``) that gives each file's size, SHA-256, the commit
and the run it came from. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Made from
     - How it was checked
   * - ``mre_top.gds``
     - the flow's final GDS, with the eight slices merged
     - read with KLayout: eight ``mre_slice`` instances, and the slice cell
       has the shapes per layer, the instances and the outline of the
       slice's own GDS. The SRAM cells have no geometry in either, since
       the PDK gives none
   * - ``mre_top.lef``
     - the top's routed database: pins as routed, M1 to M7 blocked where
       used, M8 blocked over the whole outline, one M9 supply port at each
       bump (66 a rail)
     - every bump must stand on an M9 strap of its rail; read back with a
       small chip netlist in OpenROAD
   * - ``mre_slice.lef``
     - the slice's routed database: pins as routed, M1 to M5 blocked
     - the top's layout and sign-off use it
   * - ``mre_top_SS.lib``, ``_TT``, ``_FF``
     - the top's routed database and SPEF, one corner per session, from the
       functional SDC without its driving cells, with the slice's view of
       the same corner
     - ``check-liberty``: every port arc against ``sta`` on the final
       netlist and SPEF, within 8 ps. The SS view is read back in the chip
       session
   * - ``mre_slice_SS.lib``, ``_TT``, ``_FF``
     - as above, for the slice
     - ``check-liberty``, within 8 ps
   * - ``mre_top.v``, ``mre_slice.v``, ``mre_top.spef``, ``mre_slice.spef``
     - the final netlists and parasitics. The PDK has one extraction rule
       set, so one SPEF serves every corner
     - flat timing and ``check-liberty`` read them
   * - ``mre_top_func.sdc``, ``_shift``, ``mre_slice_func.sdc``, ``_shift``
     - the committed SDC as the timer resolves it on the final netlist and
       SPEF with the three corners loaded, in ps and fF
     - no ``source`` command and no path of this machine in it, and read
       back without a warning in a fresh ``sta`` session with the netlist
       linked. That it times the same as the committed SDC is not checked
   * - ``mre_slice_budgets.csv``
     - the slice's port budgets of signoff/mre_slice.toml, per mode, in ns
     - not checked
   * - ``mre_top_spares.csv``, ``mre_slice_spares.csv``
     - the spare map of each level: every spare cell's name, cell, kind,
       cluster, place (um, lower left) and state (free, or used by an ECO),
       written by ``scripts/spare_count.py`` from the routed DEF
     - the census of the final stage, which fails if a spare is lost,
       resized or connected other than by a listed ECO
   * - ``bus_plan.rst``, ``pin_order.rst``, ``pin_order.csv``
     - copies of the bus plan and the pin order tables
     - ``check-bus-plan`` and ``check-pin-order`` against the routed top

The views' constraint arcs hold the block's derates, and their delay arcs are
nominal, so that your timer derates them as any cell. Neither holds the
block's clock uncertainty. Each output pin's capacitance already counts the
block's own wire (up to 14 fF on ``egrN_beat``), and your timer adds it to
the outside load. The reference register of each budget in the written SDC
is the one nearest the mean clock arrival at all three corners together, so
it can differ from the one that sign-off takes at each corner alone.

Port logic
----------

The ingress and egress ports of slice N sit on the outer edge beside it,
ports 0 to 3 on the west edge from north to south and 4 to 7 on the east
edge. Each top-level port pin stands level with its slice pin, so the bit
order follows the slice's orientation: bits ascend from south to north beside
slices 0, 1, 4 and 5, and from north to south beside slices 2, 3, 6 and 7,
which are flipped north to south. The pin order tables give every pin's edge,
layer, position and order along the edge. They are generated from the routed
top, and ``make checks`` compares them with it.

The port logic must meet the budgets of the interface specification: 530 ps
on the ingress and 590 ps on the egress, 650 ps on ``uc_hold`` and
``uc_sof``, and 4 ns on APB, each inside the block from the clock reference
below. Its hold budget is 0 ps from the same reference: data may change at
the reference instant at the earliest.

The port logic must reset with ``core_rst_n``, not with the chip's reset
alone, because a core reset can happen while the rest of the chip keeps
running. The upstream then drops its credits and any partly sent cell, and
the downstream drops any partly received copy and returns its buffer's
credits from the first cycle in which ``core_rst_n`` is high. The interface
specification (section Resets) gives the cycles.

Clock reference of the budgets
------------------------------

A budget counts from the mean clock arrival at the registers of its level,
taken midway between the early and the late arrival of each register, as
sign-off takes it. For ``mre_top`` these are the spine's own flops (2,386 on
``clk`` and 69 on ``pclk``). For ``mre_slice`` they are the slice's 4,662
flops, from its own clock pin, and its port budgets are those of
signoff/mre_slice.toml (the hand-off's budget table). The arrivals below
count from the block's clock pin, from the final databases and their
parasitics of run r13.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``mre_top``
     - ``clk``
     - 644.0
     - 463.6
     - 361.1
   * - ``mre_top``
     - ``pclk``
     - 161.8
     - 116.9
     - 91.5
   * - ``mre_slice``
     - ``clk``
     - 287.6
     - 203.4
     - 156.2

The chip's clock must therefore reach the block's ``clk`` pin that much
before the port logic's own register clock, or the difference must be taken
out of the budgets. The slices' registers are clocked 4 ps after the
spine's on average at SS (flat timing of run r13), and inside the block
that is closed by flat timing.

Inside the block, each input of a slice's inner edge (``xbo_beat``,
``xbo_valid``, ``arb_gnt``, ``slot_start``, ``rst_n`` and the CSR lines)
has a hold budget of its own, from 1 to 40 ps after the slice's reference.
It is the earliest arrival at that pin over the eight slices at FF,
measured flat on release 1.1's routed layouts, less 10 ps, and it stands
at the end of both slice SDCs (``make slice-hold-budget`` writes it). The
hand-off's slice SDCs carry these values, and the budget table gives their
bound. Release 1.3's top gives an earliest arrival below the budget at
two of these inputs, ``xbo_beat[53]`` (2.4 ps) and ``arb_gnt[4]`` (2.0 ps),
and less than 10 ps above it at 41 more (``make slice-hold-budget-check``,
run r14). Flat timing of both routed levels, with and without coupling, is
what shows that hold is met across the hierarchy (+14.0 ps at FF in run
r14): the slice's hold repair kept a 10 ps margin over its budgets. The
outer-edge inputs keep a hold budget of 0 ps, as the ports in front of them
do.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and are synchronized inside the
block, each in its own domain. ``core_rst_n`` is low while the core is in
reset, and it rises at the third ``clk`` edge after the one that first
samples ``rst_n`` high. While only ``presetn`` is low, the core keeps
switching. The interface specification (section Resets) gives the cycle of
each step and what each port does during and after each reset.

Test
----

``test_mode`` must be 0 in functional operation and 1 during scan test, when
it bypasses both reset synchronizers. ``scan_en`` is the shift enable of all
19 chains and the test enable of every clock gate. Shift runs at 100 MHz on
both clocks. Every chain inverts, because the scan flop stores its data
inverted. The spare flops of both levels (``spare_*_flop_*``) are on no chain.

.. list-table::
   :header-rows: 1

   * - Scan ports
     - Chain
     - Clock
     - Flops
   * - ``scan_in[2S+1:2S]``, ``scan_out[2S+1:2S]``
     - slice S (0 to 7), two chains each
     - ``clk``
     - 2,331 each
   * - ``scan_in[17:16]``, ``scan_out[17:16]``
     - spine
     - ``clk``
     - 1,193 each
   * - ``scan_in[18]``, ``scan_out[18]``
     - APB block
     - ``pclk``
     - 69

The lengths were read from the final netlists by the scan-shift check of
run r13. The order of the flops along each chain changed in release 1.2:
the chains are stitched again once the clock tree is built, so that the
flops of one clock leaf follow each other, and the patterns of an earlier
release do not fit. Generate the patterns from the final netlist of the
release that you integrate.

In functional mode your constraints need only constrain ``scan_in`` and
``scan_out``, at 0 ns or more from the clock reference below. With
``scan_en`` low, ``scan_in`` reaches only scan inputs that the flops ignore
and ``scan_out`` carries no function, so the block's functional SDC sets a
false path to every scan flop's ``SI`` pin. The project's equivalence proof
shows on both routed netlists that no ``SI`` pin can change a register or an
output while ``scan_en`` is 0. The timing views keep the ``scan_in`` checks,
so that they serve scan shift as well. In shift mode every scan port keeps
half the period.

Power
-----

The block has one supply, VDD and VSS. Its grid ends on M8 and M9 straps
over the whole die, and each rail must be fed from the chip's bumps on a
50 um pitch: VDD on the M9 straps at x = 35.4 um and every 50 um east of it,
VSS at x = 10.4 um and every 50 um east, each bump 16 um wide. The top's LEF
abstract gives the bump sites as supply pins. The IR-drop limit of 3% per
rail is shared as 0.75% within a slice and 2.25% at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT, workload
     - Static IR drop, VDD / VSS
     - Limit
   * - ``mre_slice``, each copy
     - 18.95 mW
     - 0.57% / 0.54% as ``u_slice0``, 0.62% / 0.60% at the worst copy
       (``u_slice5``)
     - 0.75%
   * - ``mre_top`` with its slices
     - 161.13 mW
     - 1.71% / 1.74%
     - 2.25%
   * - Both levels added, the worst copy
     -
     - 2.32% / 2.33%
     - 3%

The figures are from run r13 and are estimates, because the SRAMs' power is
the specification's estimate. The drop at the top is fed only at the bumps,
and each slice copy is fed where the top's via stacks land on it.

Crosstalk
---------

Release 1.2 was timed flat across both levels, from both netlists and both
SPEFs, with the layout tool's model of switching neighbours on (run r13).
The model counts coupled routed wires alone, as Project checks (section
Coupled timing) sets out. It is the layout tool's estimate: no sign-off
crosstalk or noise analysis ran, and the model goes by each net's share of
wire and by timing windows rather than by the extracted coupling
capacitances.

.. list-table::
   :header-rows: 1

   * - Check, both modes where not named
     - Worst slack without coupling
     - Worst slack with coupling
     - Where
   * - Setup at SS, functional
     - +110.1 ps
     - +19.8 ps
     - inside the slices
   * - Setup at SS, functional, ``scan_out``
     - +440.4 ps
     - +197.8 ps
     - from the slices to the ports
   * - Setup at SS, shift
     - +4,031 ps
     - +3,922 ps
     - ``scan_in`` and ``scan_en`` into the slices
   * - Hold at SS
     - +40.2 ps
     - +13.3 ps
     - ``scan_en`` to the spine's flops
   * - Hold at FF
     - +13.2 ps
     - +1.7 ps
     - ingress ports into the slices

In functional mode ``scan_in`` reaches only SI pins, whose checks are
false there, so it has no timed path. The figures without coupling are
those of the flat check, which reads the slices' own wires, so they differ
from sign-off's figures through the slices' views.

Both levels repair timing with the model on, and the static runs (resets,
``scan_en``, ``test_mode``, clock-gate enables and the CSR lines into the
slices) are routed at twice the spacing of their layers. The group table's
write lines inside each slice are driven from strong cells and cut into
pieces of 12 um at most. The project's own glitch screen passes every one
of the static nets of both levels.

Not analysed for crosstalk: coupling between the top's wires and the
slices' wires under them, which neither level's SPEF holds; coupling to
chip wires on M9 over the block; glitch propagation through gates and the
timing windows of aggressors in the glitch screen.

Egress drop and release 1.5
---------------------------

The ``EGRESS_DROP`` register (the interface specification, sections APB and
Egress drop) came in release 1.4 as a metal-only change of release 1.3's
top. Release 1.5 holds it in the RTL, together with the core reset mends
(the interface specification, section Resets), and its top is laid out
again from that RTL, so every mask of the top changes and all 374 of its
spare cells are free. No port changes, and the slices are release 1.3's.

The register is cleared by the core reset. Set bit N when egress N's link
stops returning credit, to keep the other egresses running; copies for
egress N are then discarded until you clear it.

Not analysed
------------

* Crosstalk by a sign-off tool. Section Crosstalk gives the layout tool's
  estimate. Sign-off's timing of both levels counts couplings as grounded
  capacitance.
* Deck DRC beyond a sample. A sign-off run checks the deck on a sample of
  windows; runs r08 and r11 give how many.
* SRAM timing. The three macros have a typical view alone, which is
  derated by 10% at SS and FF. Every timing figure of a path into or out of
  an SRAM is an estimate for that reason.
* SRAM power. Their power for IR analysis is the specification's estimate
  (1.5 mW for each 64x256 and 256x128, 0.3 mW for each 64x28), so every IR
  figure is an estimate.
* The top timed through the slice's views. Sign-off times the top with the
  slices as their Liberty views, so the top's own slack figures are
  estimates for paths into and out of the slices. Flat timing of both
  levels' netlists and parasitics is the project's own check
  (``make checks``).
