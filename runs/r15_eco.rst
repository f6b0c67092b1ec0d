r15: the egress drop as a metal-only ECO, release 1.4
=====================================================

Release 1.4 adds ``EGRESS_DROP`` (the interface specification, sections APB
and Egress drop; the design review, case 14) to release 1.3's routed top,
with metal and vias alone. The RTL and bench changes are patches in
``eco/`` that make applies to copies of the frozen sources. The slices are
release 1.3's: the top reads the same slice views, abstract and GDS, and the
slice's whole run of release 1.3 stands for them.

.. image:: pictures/r15_top_eco.png
   :width: 300

The picture marks the ECO's new nets red, the base nets that gained a pin
blue and the spare ties that lost one green.

Mapping
-------

The patched RTL was synthesized (``make eco-synth``, 9,055 cells); that
netlist is ``files.synth`` of ``signoff/mre_top_eco.toml``. No tool maps a
functional change onto spares, so ``scripts/eco_map.py`` does it from
``eco/egress_drop_map.py``, which states the change in terms of the base:

* It finds the nets of the base that the change reads by simulating the
  routed netlist on 2,048 random register states and matching each net
  against the RTL's terms: each egress's enable (its complement, which the
  base computes first), each counter's decrement, the core side's send and
  capture cycles, and two products of the address decode.
* It rebuilds them from spare kinds: the drop register (eight flops with
  their load multiplexers) beside the register block, an AO22 on each
  enable, a NAND on each decrement, a discard register with NAND logic
  beside each valid register, and the read-back and error terms. Unused
  inputs stay on their tie; a NOR may be an OAI21 with a tie-high.
* It takes for each gate the nearest free spare of a fitting kind, the
  arbiter's gates first. Each new net that spans more than 180 um (100 um
  for the discard bits) gets a strong repeater at the centre of its loads.
  Each new net driven by any kind but a strong buffer whose box round its
  driver and loads exceeds 120 um in half perimeter gets a repeater within
  20 um of its driver: a strong buffer, a BUFx2, or an XOR2x2 whose other
  input stays on its tie-low, which is a buffer of drive x2. The load
  select of the discard registers comes from a strong buffer.
* It simulates the patched netlist and compares the next state of every
  register that the change touches with the RTL's: the drop and discard
  registers, the 64 grant bits, the 32 counter bits, the eight valid bits,
  the read-back bits and the error. All matched on the 2,048 states.
  ``make test-eco-map`` shows the comparison failing on a change with one
  pin on the wrong net.

Release 1.4's mapping (commit ``14a4561``) uses 172 spares and three tie-high
cells of the final base (commit ``3ae8663``): 16 flops, 17 AO22, 21 OAI21,
20 AOI21, 22 NAND2, 22 NOR2, 31 inverters, 7 BUFx2, 11 BUFx6f and 5 XOR2x2
as buffers, and 73 pins of the base move to new nets
(``r15/spares_used.txt``, and the spare map ``r15/mre_top_spares.csv``).
The mapping of ``764fb35`` used 169 (no XOR2x2, 10 BUFx6f).

Route
-----

``flow/eco/route.tcl`` applies the edits to the routed top in a scratch
session in which every other net is held as special wire, so that the
router neither rips up nor moves it, and the clock nets' double-spacing
rule is kept by obstructions. The changed nets are routed in the lowest
range of layers that closes (M2-M3 first), and the new wire is spliced into
the base. ``scripts/eco_layers.py`` compares the base DEF and the patched
one: no cell was added, removed, moved or resized, fill included, and only
the listed nets changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First base (``70edeea``)
     - Final base (``3ae8663``), mapping of ``764fb35``
     - Final base, release 1.4's mapping (``14a4561``)
   * - Nets changed
     - 286: 168 new, 64 of the base that gained a pin, 54 spare ties
     - 288: 169 new, 64 of the base, 55 spare ties
     - 295: 175 new, 64 of the base, 56 spare ties
   * - Routed in
     - M2-M3 222, M2-M4 8, M2-M5 1; 55 only lost a dead end
     - M2-M3 225, M2-M4 5, M2-M6 1, M2-M7 1; 56 only lost a dead end
     - M2-M3 231, M2-M4 5, M2-M6 1, M2-M7 1; 57 only lost a dead end
   * - Wire added
     - 7,426 um
     - 7,644 um (6,502 um of new nets)
     - 7,691 um (6,548 um of new nets)
   * - Layers changed
     - M1 V1 M2 V2 M3 V3 M4 V4 M5 (nine masks)
     - M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 (thirteen masks)
     - the same thirteen
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
     - 0, 0

M8 and M9 are unchanged in both. Nets that already had wire above M3
change there, because a dead end is cut or a branch is added; on the final
base two such nets were routed again up to M6 and M7. A new branch on M2-M3
from a net's upper wire was tried, and the router did not take the upper
wire as joined. ``r15/nets.tsv`` lists each changed net with its layers.

Spares near the arbiter ran short. Twelve spares are left out of the
mapping (``eco/egress_drop_exclude.txt``), because their pins could not be
reached once the neighbouring wires were held; the mapping then takes the
next nearest. Each one left out moves the spares of the gates after it, so
the result depends on the base's exact wiring.

Timing closure
--------------

Timing is from the ECO's final stage (``make eco-final``) at SS and FF in both
modes, on extracted parasitics. Hold stayed at +17 ps at FF throughout.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at SS
     - Slew misses
     - What limited it
   * - 1: gates placed in the order written, drop flops beside the
       register block
     - -462.6 ps
     - many
     - a DFFHQNx1 drove 200 um of wire to the arbiter, and the register
       block's gates took the spares beside the arbiter
   * - 2: the arbiter's gates placed first, one AO22 on each enable where a
       free one lies within 20 um, valid and discard gates beside their
       registers
     - -75.6 ps
     - 15
     - fan-outs of eight on x1 cells and BUFx2
   * - 3: strong buffers on the fan-outs, a strong repeater on each new net
       over 180 um (100 um for the discard bits), first base
     - +40.1 ps
     - 1 (12 ps)
     - the repeater of egress 6's discard bit; its three gates lie 130 um
       apart, because the spares beside egress 6's valid register are used
   * - 3 on the final base
     - -20.5 ps
     - 13 (up to 92 ps)
     - the rebuilt top took other spares' access away (four more left out),
       so egress 6 and 7's discard logic and two enables moved farther
   * - 4: a strong buffer on the discard registers' load select, and a
       repeater beside each weak driver of a new net over 120 um of half
       perimeter, XOR2x2 serving as buffers (release 1.4)
     - -8.6 ps
     - 0
     - egress 6's drop bit: its flop landed 95 um from its buffer, because
       the spares beside its register are used
   * - ``EGRESS_DROP`` off (release 1.3, final base)
     - +145.9 ps
     - 0
     -

The own timing holds pins to the Liberty's 320 ps transition limit. On the
final base, attempt 3 showed setup -20.5 ps on two paths into the discard
registers and 13 pins over the limit; sign-off's extraction gave +11.7 ps of
setup and six pins over the limit (worst 373 ps). Nine of the 13 pins were
the loads of the discard registers' load select, a BUFx2 on eight gates
spread 130 um along the crossbar (412 ps), and the others the inputs of
repeaters or gates behind x1 drivers 120 to 130 um away.

Attempt 4 (commit ``14a4561``) mends those causes with metal and spares
alone: the load select takes a strong buffer, and a new net from a weak
driver whose box exceeds 120 um in half perimeter gets a repeater within
20 um of that driver, so that the x1 gate sees a short wire. Six nets got
one; a seventh (egress 6's read-back feedback, 129 um) found no free buffer
within 20 um and stays under the limit in the own timing. The own timing then
has no pin over the limit and setup at -8.6 ps on one path, from egress 6's
drop flop through its buffer 95 um away into the arbiter's credit counter.
Sign-off's ``slack`` and ``electrical`` on the same layout passed (+23.3 ps
setup, +15.9 ps hold, 13 of 13 electrical items).

Two further mappings were laid out and not taken: one that builds each
discard bit from one OAI21 (fewer gates, but the OAI21s beside the valid
registers were used, and setup fell to -208 ps), and one that takes each
drop flop together with a buffer beside it (-67.5 ps, because the buffers
then ran short for the arbiter's side and repeaters stacked).

Sign-off
--------

The ECO's configuration, ``signoff/mre_top_eco.toml``, includes the top's
locked limits and shared settings, reads the patched RTL and bench, takes
the patched RTL's synthesis as ``files.synth``, and freezes the base with
``base_layers``, ``pins``, ``pin_order``, ``outline``, ``ports`` and
``clock_tree``; the spare flops were clocked in the base. Its ``layers`` list
named the layers that the first base's ECO left alone (V0, V5 to V9, M6 to
M9, Pad).

On the first base, a whole run with ``--record`` reached these checks
before the base was rebuilt under it and the run was stopped:

::

   PASS  frozen       17 of 17 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.605 ps (at most 60), slot_start_q[4]$_DFF_P_/CLK

The clock slew failure was the base's own (release 1.3's first release run
failed it alike) and is mended in the final base. ``equiv`` proved the
patched netlist equal to the patched RTL's synthesis, the renamed spare flops
included. ``rtl``, ``bench``, ``mutants`` and ``drc`` had not reported when
it was stopped.

On the final base, the whole run in the fresh clone of ``764fb35`` (with
``--record``, beside release 1.3's top run) said:

::

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 6 pins over; worst spare_10_oai_0/A1 0.3731 ns (at most 0.32)
   SIGNOFF FAIL mre_top_eco (not signed off): 29 passed; failed: electrical

Sign-off's setup slack is +11.7 ps and hold +15.9 ps, power 161.94 mW at TT
(161.92 mW for release 1.3) and the IR drop the base's (1.71% / 1.74%).
``frozen`` found no change of the base's layers, pins, pin order, outline,
ports or clock tree, nor on V0, V7 to V9, M8 and M9; its figures give
``nets_rerouted`` 288 and ``cells_added`` 3, which no item of the check
counted as a change and which this record does not explain. The slices are
release 1.3's: the same slice views, abstract and GDS, and the slice's whole
run of the same clone stands for them (``levels``).

Release 1.4's mapping (commit ``14a4561``) was recorded with ``make
record-eco`` (commit ``bcb8798``) and then signed off with the release bars
in the same build, on a new machine with an empty build folder
(``make signoff-eco SIGNOFF_ARGS=--release``):

::

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS mre_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Setup slack +23.3 ps, hold +15.9 ps, power 161.94 mW at TT, and the IR
drop the base's. These are estimates, as for release 1.3.

The project's own checks ran on release 1.4's top (``make checks`` with
``CHECKS=build/checks_eco CHECK_TOP=build/eco/final
HANDOFF=build/handoff_eco HANDOFF_WORK=build/handoff_eco_work
HANDOFF_TOP_FINAL=build/eco/final``, target by target; ``check-ir`` was not
run there, and sign-off's ``ir`` passed):

::

   scan_shift: PASS 19 chains
   reset_x: PASS 20 outputs known for 400 clk cycles after reset
   flat_timing: func setup_ss worst slack -8.7 ps at u_arbiter.count_q[27]$_DFF_P_/D
   flat_timing: func hold_ff worst slack 14.0 ps at u_slice0/u_hol.head_q[250]$_DFF_P_/D
   coupled_timing: func   setup_ss  bus_csr_rdata   202.7   -27.1  -229.8  FAIL at u_csr_core.read_data_q[0]$_DFFE_PP_/D
   coupled_timing: func   setup_ss  spine_internal   -8.6  -245.8  -237.2  FAIL at u_arbiter.count_q[27]$_DFF_P_/D
   coupling: FAIL top CSR write: net6521 share 0.551, run 55.15 um beside _05179_ on M5, limit 3.32 um
   coupling: FAIL top CSR write: net6961 share 0.381, run 4.56 um beside _05179_ on M5, limit 3.64 um
   proof_si: PASS mre_top, no SI pin reaches a register or output
   pin_order: PASS 2315 pins of build/eco/final/mre_top.def match doc/pin_order.csv and doc/pin_order.rst
   check_liberty: PASS 6 views within 8 ps of the timer

Scan, reset, cell mix, bus plan, latency, the SI proof, the pin order and
the Liberty check passed. Flat setup, the coupled timing estimate and the
glitch screen fail, so release 1.4 misses these bars of release 1.3. The
flat miss is the path of attempt 4's own timing. With coupling, the ECO's
long new wires from x1 drivers lose up to 237 ps, and ``_05179_``, a base
net that the ECO routed again up to M6 (90.7 um of wire, 20.8 um before),
runs 55 um beside a CSR write net on M5. No further mapping was tried: with
a lower repeater threshold (90 um), nine nets find no free buffer within
20 um, egress 6's drop flop among them (the nearest 187 um off). This stays
listed as a missed target.

The bench of release 1.4 (``designs/mre_top_eco.json``) passed
``design``, ``bench``, ``coverage`` (lines 97.4%, branches 99.5%) and
``mutants`` (29 of 30, 20 of 20) on the patched RTL; the five drop runs fail
on the frozen RTL, ``dropstall`` with the stall left in place. CI runs these
checks.

Deck DRC windows
----------------

The release run's deck DRC of release 1.4's top passed on 342 windows, and
``scripts/eco_windows.py`` finds that 78 of them cross the ECO's changed
wiring. One further seed (``signoff run signoff/mre_top_eco.toml --only drc
--seed 2``, 4,769 s at two processes) passed on 342 more; over both runs 94
drawn windows cross the changed wiring (the count does not tell apart a
window drawn in both). No other seeds ran, so the other windows that the
changed wiring crosses have not been checked by the deck.

Commands
--------

::

   make eco              # sources, synthesis, map, route, final views
   make picture-eco
   signoff run signoff/mre_top_eco.toml --record -j 4 --out build/eco/signoff
   make test-eco-layers test-eco-map
   $PYTHON_EXE scripts/eco_windows.py build/eco/signoff/drc --def build/eco/final/mre_top.def \
     --nets build/eco/route/nets.tsv

Not checked
-----------

The slot at which a drop write lands is not visible at the ports, so the
bench varies its timing but does not prove that both cases were hit (the
testbench notes, section Known weaknesses). No further top seeds of the deck
DRC ran.
