r12: crosstalk on the long buses
================================

Release 1.0 timed both levels with every coupling counted as grounded
capacitance. This run timed its routed layouts flat across both levels with
the layout tool's model of switching neighbours, screened the static nets
for glitches, mended what the analysis showed at its cause, and made the
layouts of release 1.1. The model and the screen are described in Project
checks, sections Coupled timing and Coupling screen. No sign-off tool
on this machine analyses crosstalk, so every coupled figure here is the
layout tool's estimate.

Release 1.0's layouts were made again from commit ``b887bfa`` in a checkout
of their own, and the new layouts from commit ``7950926``, whose flow is
release 1.1's.

Setting
-------

``make check-coupled-timing`` reads both netlists and both SPEFs, as flat
timing does, and times each mode at SS and FF twice, without and with the
model. The model counts coupled routed wires alone: coupling factor 2,
factors of 1 on late and early data, the tool's fitted terms, layout parts
and noise cures off (tools/layout/crosstalk_model.tcl). With the fitted
terms on, release 1.0's worst coupled setup read 76 ps worse, from terms
that have no basis in the wires.

The model does not read the SPEF's coupling capacitances. ``make
coupled-grounded`` timed the new layouts again with every coupling
capacitance of both SPEFs grounded on its own node::

  ground_coupling: 800600 coupling capacitances grounded in .../mre_top.spef
  ground_coupling: 330704 coupling capacitances grounded in .../mre_slice.spef
  coupled_grounded: 134 figures compared, 0 changed

It goes by each net's share of wire in its load and by timing windows, so
it gives no credit for spacing or shielding, and a long net loses time
beside no neighbour at all. The glitch screen reads the SPEF's couplings,
so spacing shows there.

Release 1.0
-----------

Thirteen class and check figures fall below zero with coupling. The worst
is a setup path of the spine, from ``u_arbiter.grant_q[5]`` through ten
stages to ``u_crossbar.out_q[29]``, which goes from +141.5 ps to -140.5 ps;
its INVx1 net ``_03847_`` loses 128.8 ps over a 19 um run on M6 at a coupled
share of 0.50.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Class
     - Quiet ps
     - Coupled ps
   * - func setup SS
     - ``spine_internal``, ``bus_csr``, ``bus_rst_n``, ``port_scan_out``,
       ``port_scan_in``, ``block_internal``, ``bus_csr_rdata``
     - +141.5, +200.8, +212.9, +84.4, +78.5, +109.2, +235.1
     - -140.5, -121.3, -69.2, -50.2, -24.7, -12.1, -1.4
   * - func and shift hold FF
     - ``port_ingress``, ``port_egress_credit``
     - +13.9, +17.8
     - -4.6, -1.8
   * - shift hold SS and FF
     - ``port_scan_in``
     - +33.2, +13.4
     - -14.4, -0.1

Setup in shift mode keeps 3,774 ps or more in every class. Every class and
check, the worst coupled path of each class in short, and the nets that lose
most with their coupled share and longest parallel run are in
``r12/release10_tables.rst``, written by ``scripts/coupled_record.py`` from
the check's ``results.csv`` (``r12/release10_coupled.csv``) and the nets'
metrics (``r12/release10_losers.csv``).

The nets that lose most on the buses run 10 to 46 um beside a neighbour on
M5 to M7 at coupled shares of 0.4 to 0.76, such as ``net3960`` on
``arb_credit`` (88.5 ps, 36 um on M5) and ``_03712_`` on the CSR bus
(77.1 ps, 43 um on M6). In the picture they are red, the spine's blue and
the port paths green, over the slices in grey.

.. image:: pictures/r12_release10_coupled.png
   :width: 250

The glitch screen failed 233 of 1,561 static nets (``r12/release10_screen.csv``
has every net). The coupling per um of run that it derived was 93 to
109 aF/um from M2 to M7 on both releases' layouts.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Release 1.0, failed of nets
     - Release 1.1, failed of nets
   * - top
     - reset
     - 11 of 51
     - 0 of 51
   * - top
     - scan_en and test_mode
     - 19 of 448
     - 0 of 499
   * - top
     - CSR lines into the slices
     - 152 of 269
     - 0 of 224
   * - slice
     - reset
     - 0 of 17
     - 0 of 16
   * - slice
     - scan_en
     - 2 of 251
     - 0 of 287
   * - slice
     - clock-gate enables
     - 19 of 46
     - 0 of 54
   * - slice
     - group-table write lines
     - 30 of 362
     - 32 of 404
   * - slice
     - CSR inputs
     - 0 of 117
     - 0 of 118

Repair changes the nets of each group, so the counts differ between the
layouts. ``r12/release11_screen.csv`` has every net of release 1.1.

Causes
------

* Neither level's repair saw coupling, so the long setup paths of the spine
  and the buses were closed on quiet delays alone. Both levels now repair
  setup with the model on after the clock tree and at global route, the
  slice hold too, and the top's routed repair counts it for both.
* The ingress hold paths lose 14 ps inside the slices, on the nets behind
  the slice's input buffers. The top's repair sees the slices through their
  uncoupled views, so the routed top's hold margin grew from 11 to 16 ps.
* The static nets of the screen run beside switching buses for up to a few
  hundred microns. They now take twice the spacing of their layers.

Attempts
--------

Each attempt was judged at global route and then carried to the routed
layouts and the coupled check. Cells are standard cells without taps and
fill.

.. list-table::
   :header-rows: 1

   * - Layouts
     - Change
     - Global route
     - Cells, top / slice
     - Coupled misses
     - Screen
   * - release 1.0
     -
     - top 19 tracks over on 19 edges, 443,507 um; slice 1 track over,
       204,113 um
     - 16,636 / 16,062
     - 13, worst -140.5 ps
     - 233
   * - 1
     - coupled repair at both levels; the top's setup repair may pay more
       area and widen long late nets
     - not recorded
     - 16,688 / 16,927
     - scan_in setup -44.4, scan_out setup -25.0 ps; hold met
     - not run
   * - 2
     - 1, with the scan port runs spaced, the routed hold margin at 16 ps and
       the pad step
     - top 14 tracks over on 13 edges, 449,207 um
     - 16,480 / 16,927
     - scan_in setup -18.6, scan_out setup -12.9, ingress hold -0.0,
       scan_out hold -0.7 ps
     - not run
   * - 3
     - 2, with the static runs of both levels spaced as well
     - passed; slice tightest at 103%
     - not kept
     - scan_in setup -50.0, scan_out setup -37.6 ps; hold met
     - 30
   * - release 1.1
     - 3 without the scan port spacing, which the model does not credit;
       the reset block's outputs and the slice's CSR inputs spaced, the group
       table's write lines not
     - top 178 tracks over on 171 edges, none short, 452,755 um; slice
       5 tracks over on 5 edges, none short, 207,980 um
     - 16,917 / 17,025
     - scan_in setup -48.2, scan_out setup -17.1 ps; hold met
     - 32

Attempt 1 ran in an earlier session, and its layouts were not kept; its
figures are that session's. Attempt 2 was made again here, and attempt 3's
layouts were not kept after their checks. Spacing the slice's ingress input runs as well, or
the group table's write lines that span 5 or 10 um, left global-route edges
short of tracks in the pocket below the payload column, so neither is in
release 1.1.

Release 1.1's layouts
---------------------

The layouts of release 1.1 miss with coupling only in the functional-mode
setup of the scan ports. Hold keeps +30.4 ps at SS and +4.8 ps at FF with
coupling, on the slices' own paths and the ingress ports, and functional
setup keeps +44.3 ps in every other class. ``r12/release11_tables.rst``
gives every class and check, the worst coupled paths and the nets that lose
most, from the release run's own checks (``r12/release11_coupled.csv``,
``r12/release11_losers.csv``).

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Class
     - Quiet ps
     - Coupled ps
   * - func setup SS
     - ``port_scan_in``, ``port_scan_out``
     - +51.4, +81.5
     - -48.2, -17.1
   * - func setup SS, every other class
     - worst ``port_egress``
     - +177.2
     - +44.3
   * - shift setup SS
     - worst ``port_scan_in``
     - +3,950
     - +3,858
   * - hold SS, both modes
     - worst ``block_internal``
     - +32.9
     - +30.4
   * - hold FF, both modes
     - worst ``port_ingress``
     - +22.0
     - +4.8

.. image:: pictures/r12_top_coupled.png
   :width: 250

The glitch screen failed 32 of 1,653 static nets, all of them group-table
write lines inside the slice.

Release 1.1
-----------

The release was built and signed off from a fresh clone with an empty build
folder, as release 1.0 was in run r11. The slice's figures were recorded
first, then the top's, whose power was recorded again after the slice's
whole run (the first record, run before it, read 9.8 mW without the
slices). Times are wall-clock times on the 15-core build machine.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Wall time
     - Outcome
   * - Layouts
     - ``7950926``
     - ``make final-slice views-slice picture-slice``, ``make layout-top``
     - 8 minutes
     - both levels to GDS; the DEFs equal those of the layouts checked
       above
   * - Slice's figures
     - ``7950926``
     - ``make record-slice``
     - 5 minutes
     - 13 figures recorded
   * - Top's figures
     - ``7950926``
     - ``make record-top``
     - 18 minutes
     - 14 figures recorded
   * - Slice's release run
     - ``7950926``
     - ``make signoff-slice SIGNOFF_ARGS=--release``
     - 10 minutes
     - SIGNOFF PASS, 29 passed
   * - Top's power
     - ``7950926``
     - ``signoff run signoff/mre_top.toml --record --only power``
     - 3 minutes
     - 161.32 mW recorded, committed with the rest as ``e2ac4ff``
   * - Release
     - ``e2ac4ff``
     - ``make signoff SIGNOFF_ARGS=--release``
     - 128 minutes 47 seconds
     - layouts found built; SIGNOFF PASS at both levels; own checks FAIL
       on the coupled timing alone
   * - Hand-off
     - ``e2ac4ff``
     - ``make handoff HANDOFF_RUN="r12, release 1.1"``
     - 4 minutes 54 seconds
     - every view, the manifest, read-back PASS; ran during the top's
       release run, and the Liberty check read its views

Slice, ``signoff run signoff/mre_slice.toml --release``::

  PASS  drc          3 of 3 items passed, 530 s
          note: the deck ran on 36 of the die's 168 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 598 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``signoff run signoff/mre_top.toml --release``::

  PASS  ir           2 of 2 items passed, 1633 s
  PASS  gatesim      24 of 24 items passed, 1717 s
  PASS  mutants      2 of 2 items passed, 3085 s
  PASS  drc          3 of 3 items passed, 4850 s
          note: the deck ran on 342 of the die's 1710 windows; --seed draws others
          note: 133865 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks, ``make checks`` in the same run::

  scan_shift: PASS 19 chains
  reset_x: PASS 20 outputs known for 400 clk cycles after reset
  cell_mix: PASS SLVT at most 25% of the cells at 2 levels
  ir_sum: VDD       1.72     0.64    2.36     3.00  pass build/checks/ir_copies/u_slice5/report.json
  ir_sum: VSS       1.73     0.58    2.32     3.00  pass build/checks/ir_copies/u_slice5/report.json
  bus_plan: PASS 9 buses as planned
  latency: PASS both fixed latencies as planned and within the limits
  flat_timing: PASS setup at SS and hold at SS and FF met flat in 2 modes
  coupled_timing: FAIL 2 classes below zero slack with coupling
  pin_order: PASS 2315 pins of build/mre_top/final/mre_top.def match doc/pin_order.csv and doc/pin_order.rst
  check_liberty: PASS 6 views within 8 ps of the timer
  checks: FAIL
  signoff: mre_slice SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  signoff: mre_top SIGNOFF PASS mre_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff: own checks FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r11)
     - Release 1.1 (r12)
   * - Slice setup at SS / hold at FF
     - +83.5 / +8.6 ps
     - +78.2 / +10.4 ps
   * - Top setup at SS / hold at FF
     - +78.2 / +8.9 ps
     - +62.9 / +11.0 ps
   * - Flat setup at SS / hold at SS / hold at FF
     - +79.5 / +31.5 / +7.8 ps
     - +56.5 / +32.8 / +9.0 ps
   * - Flat with coupling, worst setup at SS / hold at FF
     - -140.5 / -4.6 ps
     - -48.2 / +4.8 ps
   * - Static nets failing the glitch screen
     - 233 of 1,561
     - 32 of 1,653
   * - Power at TT, slice / in all
     - 18.8 / 160.2 mW
     - 18.9 / 161.3 mW
   * - IR drop, top / summed with the worst slice copy (VDD, VSS)
     - 1.73% / 1.72%, 2.36% / 2.28%
     - 1.72% / 1.73%, 2.36% / 2.32%
   * - Cells, top / slice
     - 16,636 / 16,062
     - 16,917 / 17,025
   * - SLVT share, top / slice
     - 3.8% / 0.0%
     - 6.5% / 0.5%
   * - Hold buffers at the top
     - 740
     - 835
   * - Coverage and mutants
     - top 97.3% / 99.5%, 29 of 30; slice 94.2% / 98.2%, 28 of 30
     - the same

CI from a fresh clone of ``e2ac4ff`` with an empty ``HOME`` said ``11
passed, 0 failed`` in 10 minutes, the coupling screen's cases included.
On the same build, at commit ``fc1570f``, whose fault cases of the coupled
timing now require their own failure lines, ``make test-checks`` said ``31
passed, 1 failed`` in 21 minutes: every check failed on each of its bad
inputs, and every check passed on its good input but the coupled timing,
which fails on the release layouts as above. The coupling screen's cases
(``make test-coupling-screen``) passed in CI.

What stays open
---------------

* The functional-mode setup of the scan ports. In functional mode the
  scan_in ports' paths are timed to the slices' SI pins at half the period,
  although ``scan_en`` is held low there and the scan flop then takes D.
  The path runs about 450 um through eight to eleven repeaters on the top
  and then through the slice's input buffer and three hold buffers of about
  120 ps, which the slice's shift-mode hold budget asks for. The model puts
  off every long net on the way, and spacing does not help it. Best figure
  over the attempts: scan_in -18.6 ps and scan_out -12.9 ps (attempt 2); in
  release 1.1, -48.2 ps and -17.1 ps. In shift mode, where the scan ports
  are used, setup keeps 3,858 ps or more.
* 32 group-table write lines fail the glitch screen. Each is driven
  straight from a scan flop's QN (6,566 ohm) to the RAM's pins along the
  RAM's edge, where spacing them overflowed. They are synchronous data that
  the RAM samples at the clock edge, and their delay with coupling is in the
  coupled timing, which they meet.
* ``make checks`` now includes the coupled timing at a bar of zero slack, so
  it fails on the two scan port classes until they are mended.

Not run or not checked
----------------------

* No sign-off tool analyses crosstalk or glitches here. The coupled figures
  are the layout tool's estimate, and the glitch screen is the project's
  own, pessimistic check.
* The model does not read the extracted couplings, so the spacing's effect
  on delay is not measured. The glitch screen does not model timing
  windows, several aggressors at once or the propagation of a glitch.
* The release 1.0 layouts made here were not compared file by file with
  release 1.0's build of run r11.
