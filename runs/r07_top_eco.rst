r07: top grid vias, slice clock balance and hold ECO
====================================================

The top was laid out again on the RTL of commit ``da2f6e0`` and the flow of
commit ``3c766a5``, with the routed slices of r05, and then run through
``signoff run signoff/mre_top.toml --record`` whole, eight threads. The slice
had its own whole run again first, on commit ``645d349``, because the
testbench changed (see below). The project's own checks ran on the same
final netlists and parasitics.
The slacks, IR drops and power in this record are estimates, because the
SRAMs are timed from their typical-only view derated 10% and their power is
the specification's estimate. The top's own slacks also rest on each slice's
Liberty view and abstract.

.. image:: pictures/r07_top_routed.png
   :width: 300

Deck DRC on the grid's via stacks
---------------------------------

The deck DRC of r06 finished after the r06 record was written and failed
two rules, both on the via stacks that join the top's M8 straps to M5::

  fail rule/M6.W.2: 771 of 'Max. vertical width of M6 : 640nm' at (151.69, 285.80) ...
  fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width' ...

Where a 1.6 um M8 strap crossed an M5 strap, the generated stack left M6
pads 1.57 um tall and, with seven columns of cuts, M7 pads 512 nm wide. The
stacks are now held to six rows and six columns of cuts (commit
``6b760f3``). The rest of the deck's markers lie in rules that the kit's own
blocks break too, which the check does not judge.

Slice clock balance
-------------------

On the re-laid top, flat timing missed hold in three places that neither
level showed alone:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Flat (ps)
     - Endpoint
   * - ``func``
     - hold FF
     - -5.6
     - ``u_csr_core.u_request_sync.stage1_q/SI``
   * - ``shift``
     - hold SS
     - -14.4
     - ``u_csr_core.wdata_q[1]/SE``
   * - ``shift``
     - hold FF
     - -11.8
     - ``u_csr_core.addr_q[0]/SE``

Each path starts at a top input (``scan_en``, ``scan_in``) whose budget
counts from the mean clock arrival. Flat timing takes that mean over every
register, and the slices' 37,296 registers sat 21.2 ps ahead of the top's
2,386, so the inputs' minimum delays moved early by about as much. The tree
builder had balanced each slice clock pin against the slice's insertion
delay, but left the slice registers 15 to 28 ps early.

The clock tree stage now inserts a buffer in front of each slice clock pin
whose registers are more than 8 ps ahead of the top registers' mean. One
buffer went in at every slice. The routed slices' registers then sit 4.0 to
17.3 ps after the top's mean (11.0 ps on average), and flat timing passed on
that layout with hold FF at +0.6 ps.

Hold ECO on the routed top
--------------------------

With the slices later, hold into them read -0.6 ps at FF on the routed top
(``u_slice6/ing_beat[121]``). The flow's estimates at the tree and at global
route had put the slices 6 to 23 ps earlier, so its own hold repair did not
see the miss. A new stage, ``make eco-top``, reads the routed database,
repairs hold on extracted parasitics to a 5 ps margin in both modes, routes
again and fills. It inserted 1,183 small buffers (+0.1% area) for 213
endpoints, and detailed routing ended with 0 markers.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - r06
     - Grid fix
     - Balanced
     - After ECO (r07)
   * - Top setup SS (``func``)
     - +54.1
     - +60.5
     - +64.6
     - +66.4
   * - Top hold FF
     - +9.0
     - +4.9
     - -0.6
     - +5.2
   * - Flat setup SS (``func``)
     - +70.2
     - +60.7
     - +77.2
     - +81.0
   * - Flat hold SS
     - +29.1
     - -14.4
     - +30.8
     - +31.5
   * - Flat hold FF
     - -3.1
     - -11.8
     - +0.6
     - +3.4
   * - Slice registers from the top's mean
     - -21.1 to -14.5
     - -27.9 to -15.5
     - +5.9 to +19.2
     - +4.0 to +17.3
   * - Top cells
     - 17,824 (placed)
     - 17,495
     - 16,518
     - 17,701

On the final layout, the flat figures against each level's own, as the
flat-timing check prints them (worst slack in ps, the levels from their own
final timing):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Flat
     - Slice alone
     - Top alone
   * - ``func``
     - setup SS
     - +81.0
     - +74.2
     - +66.4
   * - ``func``
     - hold SS
     - +31.5
     - +31.5
     - +33.1
   * - ``func``
     - hold FF
     - +3.4
     - +9.6
     - +5.2
   * - ``shift``
     - setup SS
     - +3993.3
     - +4517.9
     - +3999.8
   * - ``shift``
     - hold SS
     - +31.5
     - +31.5
     - +26.2
   * - ``shift``
     - hold FF
     - +3.4
     - +9.6
     - +5.2

Flat timing is now worst at FF hold into the scan input of
``u_arbiter.grant_q[28]`` (+3.4 ps), and at SS setup on a slice's egress
buffer scan input (+81.0 ps).

Testbench change behind the slice's new run
-------------------------------------------

The slice's mutants check had caught 23 of 30 (r05). Five survivors sat in
the payload corrector's column compares, which error injection over APB
cannot reach. The SRAM models can now flip one stored bit per cell, and the
``twoingress`` run sweeps the flips through every payload and check bit (see
tb/README.rst, SRAM bit flips). The slice's whole run then passed with 28 of
30 caught and 20 of 20 in control logic. Two survivors remain, which change
the slice only when ``slot_start`` runs free of the core reset, as it never
does in the top (tb/README.rst, Known weaknesses).

Sign-off verdicts
-----------------

Slice, ``signoff run signoff/mre_slice.toml --record``, commit ``645d349``::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  coverage     3 of 3 items passed
  SIGNOFF PASS mre_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, ``signoff run signoff/mre_top.toml --record`` on commit ``645d349``:
every check passed, DRC included, and the run failed only on the two
pending rows of r06 (``levels`` and ``record``), under which nothing failed
any more. The rows were removed and the figures recorded (commit
``ee46ad6``). The same layout then ran whole again without ``--record``,
eight threads, 54 minutes::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 342 of the die's 1710 windows; --seed draws others
          note: 131086 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup slack +76.6 ps, hold slack +5.2 ps, IR drop 1.86% (VDD)
and 1.72% (VSS) against 2.25%, 160.4 mW at TT on the workload, coverage
97.3% of lines and 99.5% of branches, mutants 29 of 30 and 20 of 20. The
survivor is described in tb/README.rst, Known weaknesses. The deck checks a
sample of windows, so the other 1,368 windows of the die were not run.

Project checks on the same build
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - all 19 chains shift, every one inverting
   * - Outputs after reset
     - 20 top outputs known for 400 cycles after reset
   * - Cell mix
     - SLVT 0.0% (slice), 3.6% (top); utilization 52.8% and 72.5%
   * - Latencies on the final netlist
     - residue 4 cycles, copy 3 cycles
   * - Bus plan against the routed top
     - 9 buses as planned, 0 findings
   * - Summed IR drop
     - 2.41% (VDD) and 2.23% (VSS), top and slice together, against 3%
   * - Flat timing
     - passes in both modes (table above)

Not checked: the IR drop of the mirrored slices on their own, since the
slice's run feeds the master at the via stacks of ``u_slice0``.
