# Ashford-MRE

Ashford-MRE is the multicast cell replication engine of a switch fabric chip.
It takes 64-byte cells from eight ingress ports and copies each one to the
egress ports in its group's destination bitmap, with fanout splitting, one
cell per ingress and one copy per egress in every four-cycle slot. It is
built in ASAP7 for 850 MHz at the SS corner: a north-south spine with the
arbiter, the 8x8 crossbar of 128-bit beats and the APB block, and eight
copies of one hardened port slice, each with four SRAM macros.

<img src="runs/pictures/r16_top_routed.png" width="220" alt="mre_top routed">

## Release 1.5

Release 1.5 mends two faults that follow a short core reset (run r16). A
one-cycle core reset while an egress sent a copy left the spine's count of
free beats for that egress at zero, and the egress never granted again. The
spine's credit return station now clears in reset. After a short core reset
that followed the core's acknowledge of an APB access, the core raised the
error, and the pclk side took `pslverr` for an access that was carried out.
The acknowledge and the result now stay still until the request drops,
through a core reset too. A third fault, which the new sweep found, ended an
access with `pslverr` although the core served it, and the APB block now
acts on the core's running level only when it was sampled after the request
was raised. The interface specification, section Resets, gives the rule.
Bench runs `resetcredit` and `resetaccess` fail on release 1.4's RTL and
pass on release 1.5's, and `clockstop` stops `clk` during a core reset.

The egress drop of release 1.4 is now part of the RTL and the bench, and
the top is laid out again from that RTL, not changed by a metal-only ECO.
Every mask of the top changes and all 374 of its spares are free. The
slices are release 1.3's, with the same DEF. The scripts and patches of
release 1.4's ECO (`eco/`, `flow/eco/`, `scripts/eco_map.py`,
`scripts/eco_layers.py`, `scripts/eco_windows.py`,
`signoff/mre_top_eco.toml`, `designs/mre_top_eco.json` and the cases in
`tests/cases/eco_*`) stay in the tree outside the build and CI. They run at
commit `18c8373`.

Run r16 built both levels in a new checkout with an empty build folder; the
layouts and recorded figures are those of commit `8936051`, and later
commits change the bench and documents alone. Release 1.5 is commit
`41db502`. The whole runs with the release bars said SIGNOFF PASS for
`mre_slice` (29 checks) and for `mre_top` (30 checks), the second on the
final bench, and the project's own checks pass on the same layouts. Release
1.5 is signed off. An earlier whole run of the top failed `levels` alone,
because the slice's report was older than the APB block's mend, which the
slice's run reads through the top's bench; the slice's run was repeated
before the top's.

## Release 1.4 and 1.3

Release 1.3 adds spare cells to both levels (run r14): 19 clusters of 17
cells in each slice (323 spares) and 17 clusters of 22 cells along the
spine (374 spares), about 2% of each level's cells, placed over the logic and
densest at the control registers (the plan, section Spare cells). Release
1.4 adds the `EGRESS_DROP` register, which lets an egress whose downstream
link has failed discard its copies instead of stalling every ingress, as a
metal-only change of release 1.3's top (run r15): 172 spares and three
tie-high cells, the masks of M1 to M7 and V1 to V6, no cell added, removed,
moved or resized, M8 and M9 untouched, and the slices unchanged.

Release 1.3 is commit `3ae8663` (run r14). In this record it was built
again on a new machine, in a new checkout of `1574b62` with an empty build
folder: both layouts came out the same as in r14 (the same spare maps, and
the same figures in sign-off's record), and the whole runs said SIGNOFF PASS
for `mre_slice` (29 checks) and for `mre_top` (30 checks) with the release
bars. Commit `76712e9` hangs the slice's spare flops on the clock root from
detailed placement to the tree, so that CI's early sign-off of the placed
slice finds no unclocked register; the slice's final DEF built with it has
the same checksum as without it, so release 1.3's layouts stand.

Release 1.4 is commit `bcb8798` (run r15): release 1.3's routed top with
`EGRESS_DROP` mapped onto its spares by `14a4561` and routed in metal and
vias alone, and its figures recorded. Its whole sign-off
(`signoff/mre_top_eco.toml`) with the release bars said SIGNOFF PASS (31
checks), among them `frozen` (the base's layers, pins, pin order, outline,
ports and clock tree unchanged, and V0, V7 to V9, M8, M9 untouched), `equiv`
against the patched RTL's synthesis, `rtl` against the patched RTL,
`electrical` (13 of 13), `slack` (+23.3 ps setup, +15.9 ps hold), `clocks`,
`bench`, `coverage`, `mutants` and `drc`. The slices are release 1.3's.
The project's own checks on release 1.4's top did not all pass: flat setup
missed by 8.7 ps, the coupled timing estimate by up to 245.8 ps, and the
glitch screen on two nets (r15). Release 1.5's top, laid out from its RTL,
passes them.

## Release 1.2

Release 1.2 is commit `b76f315`. It recovers the scan and hold cost of
release 1.1 (run r13). The scan chains are ordered again once the clock
tree is built, so that each hop stays under one clock leaf. Functional mode
no longer times the scan flops' SI pins, which the flops ignore while
`scan_en` is low (a false path with an equivalence proof on both routed
netlists), and the scan ports there need only be constrained. Each input of
the slice's inner edge has a hold budget from the top's earliest arrival at
it. The group table's write lines are driven from strong cells. Each slice
lost 2,224 of its 4,049 hold buffers, 2,193 of them on SI hops, and the top
577 of its 1,411 hold buffers and delay cells.

Run r13 built both levels in a fresh clone of `b76f315` with an empty build
folder and ran `make signoff SIGNOFF_ARGS=--release` in 99 minutes. It
said SIGNOFF PASS for `mre_slice` and for `mre_top` with the release bars,
and the own checks passed whole (`make checks`, the coupled timing and the
glitch screen among them). `make handoff` wrote the hand-off views from the
same build, and `make test-checks` there said 32 passed, 0 failed.
The record of run r13 gives the baseline, the causes, the attempts, the
commands and the figures. Later commits change documents, and `0e8fffe`
makes the functional SI false path apply only where the netlist has scan
flops, so that the top's early sign-off on its synthesized netlist in CI
reads the constraints. Both layouts rebuilt from `0e8fffe` equal release
1.2's, DEF and netlist.

Release 1.1 is commit `e2ac4ff` (run r12), and release 1.0 is commit
`11c8fa3` (run r11).

## Targets

Figures are from run r16 (release 1.5) unless named; run r13 gives release
1.2's. Timing, power and IR figures are
estimates, because the SRAMs have a typical-only timing view (derated 10%)
and an estimated power, and the top is signed off with the slices as their
timing views.

| Target | Limit | Measured |
|---|---|---|
| Saturation fill (`bench_egress_fill_pct`) | at least 95% | 100% (bench and model) |
| Residue latency, R to updated R | at most 4 cycles | 4 on the final netlist (own check) |
| Copy latency, grant to egress buffer | at most 6 cycles | 3 on the final netlist (own check) |
| Slice setup at SS / hold at FF | 0 or better | +45.8 ps / +13.6 ps |
| Top setup at SS / hold at FF | 0 or better | +146.5 ps / +16.9 ps |
| Flat timing across both levels (own check) | 0 or better | setup +122.6 ps, hold at SS +43.6 ps, hold at FF +12.3 ps, both modes |
| Flat timing with coupling (own check, the layout tool's estimate) | 0 or better | functional setup +47.5 ps; shift setup +3,773 ps; hold at SS +25.1 ps, at FF +4.5 ps |
| Glitch screen of the static nets (own check) | no net over its length limit | all 1,557 nets pass |
| SLVT share | at most 25% per level | slice 0.2%, top 2.1% |
| Static IR drop | 0.75% slice, 2.25% top, 3% summed | slice 0.51% to 0.65% (VDD) and 0.54% to 0.60% (VSS) over the eight copies; top 1.87% / 1.74%; summed 2.53% / 2.34% (VDD / VSS, at `u_slice5`) |
| Power at TT, workload | none given | 19.03 mW a slice, 162.02 mW in all |
| Slice outline at 53% | at most 14,771 um2 (111.9 x 132 um, fixed at RTL freeze) | 14,770.8 um2 |
| DRC and LVS | clean | clean at both levels, the deck on a sample of windows (36 of the slice's 168, 342 of the top's 1,710); LVS traces metal and vias to the cells' pins, since the kit has no LVS deck |
| Coverage | 90% of lines and branches | top 97.4% / 99.5%, slice 94.2% / 98.2% |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20 (bench of `41db502`), slice 28 of 30 and 20 of 20 |
| Slice size | estimate 24,000 cells | 11,072 after synthesis, 15,395 placed with its spares (release 1.1: 17,025) |
| Top size | estimate 16,000 cells | 9,062 after synthesis, 17,045 placed with its spares (release 1.1: 16,917) |
| Hold buffers and delay cells per slice | half of release 1.1's at most (2,024), a fifth on SI hops (467) | 1,806, 122 on SI hops (release 1.1: 4,049 and 2,336) |
| Hold buffers and delay cells of the top | fewer than release 1.1 | 1,102, 36 on SI hops (release 1.1: 1,411 and 583) |
| Spare cells | 1.5% to 4% of each level's cells | slice 323 (2.1%), top 374 (2.2%), all free; every control register within 15.2 um (slice) and 32.7 um (top) of a spare of each kind |

## What is closed and what is open

The specification, interface, bus plan, integration notes and design review
are closed. The RTL was frozen at commit `da2f6e0` for releases 1.0 to 1.3,
with the slice outline fixed at 111.9 x 132 um (the plan, section Slice
outline); release 1.5 changes the top's RTL alone. The outline is a goal of
the slice's locked limits, which its whole run met.

Closed in release 1.5:

- The credit count of an egress after a one-cycle core reset, and the APB
  answer of an access met by a core reset (r16): the mends, the rule in the
  interface specification, section Resets, the bench runs `resetcredit` and
  `resetaccess`, which fail on release 1.4's RTL, and `clockstop`, and a
  reading of every register without a reset at both levels for the same
  hazard.
- The eight points that the interface specification left open (wait
  states, the `ID` write, disarming, armed errors in both resets, stopped
  clocks, the unicast slot at the egress ports and the drop partner's
  credit count).
- Release 1.4's misses of the own checks (flat setup, coupled timing and
  the glitch screen), since the top is laid out from its RTL again.

Closed in release 1.3 and 1.4:

- Spare cells at both levels (r14): the plan's mix, count and spread, a
  census after every stage (`scripts/spare_count.py`) and the spare map in
  the hand-off. Spare flops are clocked from their nearest leaf once the
  tree is built and are on no scan chain.
- The egress drop: specification, model, RTL and bench, first as patches
  in `eco/` (release 1.4) and now in `rtl/` and `tb/`, with the bench's drop
  runs, coverage and mutants within their bars, and CI running them.
- A metal-only ECO flow on the routed top (release 1.4, run at `18c8373`):
  the mapping onto spares with its own simulation check, the held-wiring
  route, the layer comparison (`scripts/eco_layers.py`) and a `[frozen]`
  sign-off configuration.

Closed in release 1.2:

- The scan and hold cost (r13): the chains ordered by clock leaf after the
  tree at both levels, the functional-mode false path to the SI pins with
  its proof (`make proof-si`), the scan ports only constrained in
  functional mode as the top's locked limits now allow, the slice's
  inner-edge hold budgets from the top's arrivals (`make
  slice-hold-budget`), and strong drivers on the group table's write lines.
- The own checks pass whole (`make checks`), with the coupled timing and the
  glitch screen in them. The functional-mode setup misses of the scan ports
  and the 32 failing write lines of release 1.1 are gone.
- The top's record and whole run wait for the slice's whole run (`make
  record-top` and `make signoff-top` depend on its report), so the top's
  power can no longer be recorded from a slice run that has not finished.

Closed in release 1.1: crosstalk on both levels (r12), with both whole
sign-off runs passing with the release bars. Closed in release 1.0: both
levels through GDS with both whole runs passing, the own checks, the
hand-off views, the tools' commands under tools/ (r09) and the hold cost at
the spine (r10).

Open and not checked:

- The top's hold cost grew with the spares: 1,102 hold buffers and delay
  cells in release 1.5 (1,232 in release 1.3) against 834 in release 1.2,
  because the tree clocks the slices' registers after the top's mean (r14).
- The slice's inner-edge hold budgets were not derived again, since the
  slice is release 1.3's. On release 1.5's top 11 of them lie above the
  earliest arrival (the worst, `xbo_beat[50]`, by 7 ps) and 77 of 158 keep
  less than the derivation's 10 ps margin (`make slice-hold-budget-check`,
  r16). Flat timing meets hold at FF across both levels with +12.3 ps.
- Deck DRC windows of release 1.3's slice: 29 further seeds (2 to 30)
  passed and, with the whole run's, drew 116 of its 168 windows
  (`r14/release13_slice_drc_windows.txt`); the reports name only the windows
  drawn, so the other 52 are known by count alone and were not checked.
  Release 1.5's top was checked on its whole run's sample of windows alone.

- The deck DRC of a sign-off run checks a sample of windows. Release 1.2's
  whole runs drew 36 of the slice's 168 windows and 342 of the top's 1,710.
  On release 1.1's slice, 21 further seeds (`make drc-review`, r13) passed
  and, with the whole run's, drew 111 of its 168 windows; each late seed
  added about one, and few windows over the RAMs come up. No further seeds
  ran on the top (one takes about 2.3 hours at two processes) or on release
  1.2's layouts. The other windows have not been checked.
- Power recovery by threshold and size was tried at the slice's global
  route and not taken: with the model of switching neighbours it changed
  nothing, and without it the TT workload power fell by 0.1% (r13).
- The slice's setup slack fell from +78.2 ps (release 1.1) to +43.8 ps.
  Its worst path is an `xbo_beat` input through hold buffers that the bit's
  3 ps budget still needs (r13, Worst paths in short).
- The crosstalk figures are the layout tool's estimate. No sign-off
  crosstalk or noise analysis ran, the model does not read the extracted
  couplings, and the screen is the project's own (the integration notes,
  section Crosstalk).
- Three mutants survive (two at the slice, one at the top), within both
  bars. The testbench notes, section Known weaknesses, give the reasoning,
  which is not a proof. Equivalence proofs of the two slice mutants in the
  top (`make equiv-mutant-count`, `make equiv-mutant-slot`) were undecided
  in r12 and were not run again.
- Flat timing and the Liberty check are the project's own checks. Sign-off
  times the top through the slices' Liberty views. The Liberty check holds
  the port arcs within 8 ps and does not compare the clock pins' arcs.
- The SRAMs' timing and power are estimates (the integration notes,
  section Not analysed).
- The ingress ports keep a hold budget of 0 ps, and the slices spend about
  440 hold buffers each on them. The top's repair asks them for 6 ps more
  hold than the routed margin, because the slices' views hide 11 ps of
  coupling inside the slices on these paths.
- The SDC that `make handoff` writes is checked to read cleanly, not to time
  the same as the committed SDC.

Sign-off refuses `--record` together with `--release`, so a release records
its figures in a run of its own first. That is the command's rule, not a
fault, and no item is open for a tool reason.

## Hand-off

`make handoff` writes `build/handoff/` from the last routed databases: the
top's GDS with the slices merged, LEF abstracts of both levels with the top's
bump sites as supply ports, Liberty of both levels at SS, TT and FF, final
netlists and SPEF, the SDC of each level and mode with every value resolved,
the slice's port budgets, the bus plan, the pin order tables and a manifest.
doc/integration.rst tells you what to connect, how each view was made and
checked, and the clock reference of every budget.

## Building

You need the tools listed in tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make signoff` | both levels from the committed files to GDS, the top's hold ECO included, the slice's whole sign-off run beside the top's layout, the top's whole run, and the own checks, with one verdict line each (see below for its time) |
| `make record-slice`, `make record-top` | a new layout's figures into runs/signoff.csv; the top's waits for the slice's whole run and starts it where it is missing |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars, which compare the figures with the committed runs/signoff.csv |
| `make handoff HANDOFF_RUN="rNN"` | the hand-off views, their manifest and the read-back |
| `make checks` | the project's own checks (doc/checks.rst) |
| `make hold-cells` | the hold buffers and delay cells of both final netlists by class |
| `make slice-hold-budget` | the slice's inner-edge hold budgets from the routed levels' arrivals, into both slice SDCs |
| `make proof-si` | the proof that no SI pin acts while `scan_en` is low, on both final netlists |
| `make coupled-metrics`, `make coupled-grounded`, `make picture-coupled-top` | after the coupled timing check: the coupled share and longest run of the nets that lose most, the check again with the SPEFs' couplings grounded, and the top's picture with those nets marked |
| `make equiv-mutant-count`, `make equiv-mutant-slot` | equivalence of the top with a surviving slice mutant against the top without it, from reset |
| `make final-slice views-slice`, `make final-top` | one level to GDS, the slice with its abstract and timing views |
| `make signoff-slice`, `make signoff-top` | the whole sign-off of one level |
| `make hold-report-top`, `make clock-reference` | hold paths per bus of the final top; the clock reference of the port budgets |
| `make pin-order PIN_ORDER_SOURCE="run rNN, commit X"` | the pin order tables from the routed top |
| `make drc-review DRC_LEVEL=mre_slice DRC_SEEDS="2 3"` | the deck DRC of a level on further samples of windows; a review, not a sign-off |
| `make slice-hold-budget-check` | the committed inner-edge hold budgets against the routed levels' arrivals |
| `make ci` | the tests that CI runs |

A release of a new layout takes three steps: `make signoff` (or the two
layouts and the slice's whole run), `make record-top` and, for a new slice
layout, `make record-slice`, with runs/signoff.csv committed, and then
`make signoff SIGNOFF_ARGS=--release`, which finds the layouts built.
Sign-off refuses `--record` together with `--release`.

`make signoff SIGNOFF_ARGS=--release` took 99 minutes in runs r11 and
r13 and 129 minutes in run r12 on the 15-core build machine, most of it the top's deck
DRC and mutants. A run from a fresh clone of commit `b887bfa`, reported in
the review of release 1.0, took 3 hours 21 minutes on a 15-core machine,
with the top's deck DRC at 7,656 s and its mutants at 4,710 s. The time
varies with the machine.

Make `build/` a link to a folder outside the checkout before the first run,
because the flow writes several gigabytes there.

## Tests

The test command is `make ci`. It runs the model's tests, the fault cases of
seven of the project's own checks (the floorplan and layout checks, the
glitch screen, the hold-cell census, the hold budget script, the SI proof
and the DRC review's window count), `signoff run --only
lock,design,bench,coverage,mutants` at the top and `--only
lock,design,coverage,mutants` at the slice, the slice flow through
placement with its checks, the equivalence proof, and `signoff run --early`
on both levels, and ends with a line `N passed, N failed`. A level whose only
failures stand in signoff/pending counts as passing there (SIGNOFF OPEN).
`make test-checks` and `make test-handoff` run the other checks on their bad
inputs; CI does not run them.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| tb/ | the top-level testbench and the macro models |
| model/ | the reference model |
| designs/ | the design descriptions of both levels |
| constraints/ | one SDC per mode and level |
| flow/ | floorplan, power grid, scan, clock tree and routing scripts, per level |
| scripts/ | the project's own checks, the hand-off and the floorplan check |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, bus plan, pin order, integration notes, design review, checks |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |
| tests/ | the project's own tests and their inputs |
