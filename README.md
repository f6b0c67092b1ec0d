# Ashford-MRE

Ashford-MRE is the multicast cell replication engine of a switch fabric chip.
It takes 64-byte cells from eight ingress ports and copies each one to the
egress ports in its group's destination bitmap, with fanout splitting, one
cell per ingress and one copy per egress in every four-cycle slot. It is
built in ASAP7 for 850 MHz at the SS corner: a north-south spine with the
arbiter, the 8x8 crossbar of 128-bit beats and the APB block, and eight
copies of one hardened port slice, each with four SRAM macros.

<img src="runs/pictures/r12_top_routed.png" width="220" alt="mre_top routed">

## Release 1.1

Release 1.1 is commit `e2ac4ff`. It adds the crosstalk analysis of run r12
and new layouts of both levels, whose repairs count switching neighbours and
whose static runs (resets, `scan_en`, `test_mode`, clock-gate enables and the
CSR lines into the slices) are routed at twice the spacing. Run r12 built
both levels in a fresh clone with an empty build folder (the layouts by
commit `7950926`, whose flow is the same), recorded the new figures, and
then `make signoff SIGNOFF_ARGS=--release` on `e2ac4ff` said SIGNOFF PASS
for `mre_slice` and for `mre_top` with the release bars. The own checks
passed but one: the coupled timing, which release 1.1 adds to them, misses
on two scan port classes (below).
`make handoff` wrote the hand-off views from the same build.
The record of run r12 gives the analysis, the attempts, the commands and
the figures. Later commits change documents only.

Release 1.0 is commit `11c8fa3` (run r11), with the layouts that r12
analysed.

## Targets

Figures are from run r12 unless named. Timing, power and IR figures are
estimates, because the SRAMs have a typical-only timing view (derated 10%)
and an estimated power, and the top is signed off with the slices as their
timing views.

| Target | Limit | Measured |
|---|---|---|
| Saturation fill (`bench_egress_fill_pct`) | at least 95% | 100% (bench and model) |
| Residue latency, R to updated R | at most 4 cycles | 4 on the final netlist (own check) |
| Copy latency, grant to egress buffer | at most 6 cycles | 3 on the final netlist (own check) |
| Slice setup at SS / hold at FF | 0 or better | +78.2 ps / +10.4 ps |
| Top setup at SS / hold at FF | 0 or better | +62.9 ps / +11.0 ps |
| Flat timing across both levels (own check) | 0 or better | setup +56.5 ps, hold at SS +32.8 ps, hold at FF +9.0 ps, both modes |
| Flat timing with coupling (own check, the layout tool's estimate) | 0 or better | functional setup -48.2 ps on `scan_in` and -17.1 ps on `scan_out` into and out of the slices (open), +44.3 ps elsewhere; shift setup +3,858 ps; hold at SS +30.4 ps, at FF +4.8 ps |
| Glitch screen of the static nets (own check) | no net over its length limit | 1,621 of 1,653 nets pass; 32 group-table write lines fail (open) |
| SLVT share | at most 25% per level | slice 0.5%, top 6.5% |
| Static IR drop | 0.75% slice, 2.25% top, 3% summed | slice 0.57% / 0.51% as `u_slice0`, 0.64% / 0.58% at the worst copy; top 1.72% / 1.73%; summed 2.36% / 2.32% (VDD / VSS) |
| Power at TT, workload | none given | 18.9 mW a slice, 161.3 mW in all |
| Slice outline at 53% | at most 14,771 um2 (111.9 x 132 um, fixed at RTL freeze) | 14,770.8 um2, 53.6% |
| DRC and LVS | clean | clean at both levels, the deck on a sample of windows (36 of the slice's 168, 342 of the top's 1,710) |
| Coverage | 90% of lines and branches | top 97.3% / 99.5%, slice 94.2% / 98.2% |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 20 of 20, slice 28 of 30 and 20 of 20 |
| Slice size | estimate 24,000 cells | 11,072 after synthesis, 17,025 placed (r11: 16,062) |
| Top size | estimate 16,000 cells | 16,917 placed, 835 of them hold buffers (r11: 16,636 and 740) |

## What is closed and what is open

The specification, interface, bus plan, integration notes and design review
are closed, and the RTL has been frozen since commit `da2f6e0`, with the slice
outline fixed at 111.9 x 132 um (the plan, section Slice outline). The outline
is a goal of the slice's locked limits, which its whole run met.

Closed in release 1.1:

- Crosstalk on both levels (r12): flat timing of both levels with the
  layout tool's model of switching neighbours, at SS and FF in both modes,
  for every bus of the bus plan, the slices' own paths, the spine's and
  every port interface, and a glitch screen of every static net. On
  release 1.0's layouts 13 class figures fell below zero (worst -140.5 ps)
  and 233 of 1,561 static nets failed the screen. On release 1.1's layouts
  two figures do (below) and 32 nets fail.
- Both levels through GDS and both whole sign-off runs with the release
  bars (SIGNOFF PASS, r12), with signoff/pending empty, the hand-off views,
  and the own checks but the coupled timing, which has joined `make checks`
  at a bar of zero slack.

Closed in release 1.0:

- Both levels through GDS and both whole sign-off runs with the release
  bars (SIGNOFF PASS, r11), signoff/pending empty, and the own checks:
  scan shift through all 19 chains, no unknown control output after reset,
  cell mix, summed IR drop with the slice's ir check at each of its eight
  places, the bus plan and the pin order against the routed top, both
  latencies on the final netlist, flat timing, and the Liberty views against
  their layouts.
- The hand-off views (`make handoff`), read back in a chip-level session.
- The layout tool's own commands and messages live in hooks under tools/,
  and the flow keeps to OpenROAD's commands (r09, which rebuilt both levels
  equal to r08).
- The hold cost at the spine (r10): the routed repair no longer pads ends
  that meet its margin, the repair at global route no longer pads on clock
  estimates that routing moves, and the routed margin covers the measured
  spread between the flow's extraction and sign-off's. The top lost 1,065
  hold buffers and 604 delay cells, and its hold at FF rose from +5.2 to
  +8.9 ps.

Open and not checked:

- The deck DRC of a sign-off run checks a sample of windows. On release
  1.1's layouts it passed on the windows of the whole runs alone, 36 of the
  slice's 168 and 342 of the top's 1,710 (r12); no further seeds were run.
  On release 1.0's layouts further seeds (`make drc-review`) had passed 92
  of the slice's windows and 702 of the top's (r08, r11). The other windows
  have not been checked.
- Flat timing with coupling misses functional-mode setup on the scan ports,
  by 48.2 ps on `scan_in` into the slices and 17.1 ps on `scan_out` (best
  over three attempts: 18.6 ps and 12.9 ps), so `make checks` fails. These
  paths end at SI pins that the scan flops ignore while `scan_en` is low,
  and in shift mode they keep 3.8 ns. Each runs about 450 um through
  repeaters on the top and then through about 120 ps of hold buffers that
  the slice's shift-mode budget asks for, and the model puts off every long
  net on the way. r12, section What stays open, gives the attempts. For
  the same reason `make test-checks` misses the coupled timing's good
  input (31 passed, 1 failed, r12).
- 32 group-table write lines in the slice fail the glitch screen. They are
  driven straight from scan flops along the RAM's edge, where spacing them
  overflowed the global route; they are synchronous data, and their delay
  with coupling is met.
- The crosstalk figures are the layout tool's estimate. No sign-off
  crosstalk or noise analysis ran, the model does not read the extracted
  couplings, and the screen is the project's own (the integration notes,
  section Crosstalk).
- Three mutants survive (two at the slice, one at the top), within both
  bars. The testbench notes, section Known weaknesses, give the reasoning,
  which is not a proof. Equivalence proofs of the two slice mutants in the
  top (`make equiv-mutant-count`, `make equiv-mutant-slot`) were undecided.
- Flat timing and the Liberty check are the project's own checks. Sign-off
  times the top through the slices' Liberty views. The Liberty check holds
  the port arcs within 8 ps and does not compare the clock pins' arcs.
- The SRAMs' timing and power are estimates (the integration notes,
  section Not analysed).
- The ingress ports still need about 880 hold buffers and delay cells, by
  their budget's hold minimum of 0 ps (r10, Causes). About 195 hold buffers
  on `xbi_beat` come from clock estimates before routing and meet hold with
  room once routed.
- The SDC that `make handoff` writes is checked to read cleanly, not to time
  the same as the committed SDC.

Sign-off refuses `--record` together with `--release`, so a release records
its figures in a run of its own first (r11). That is the command's rule, not
a fault, and no item is open for a tool reason.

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
| `make record-slice`, `make record-top` | a new layout's figures into runs/signoff.csv; the top's after the slice's whole run |
| `make signoff SIGNOFF_ARGS=--release` | the same with the release bars, which compare the figures with the committed runs/signoff.csv |
| `make handoff HANDOFF_RUN="rNN"` | the hand-off views, their manifest and the read-back |
| `make checks` | the project's own checks (doc/checks.rst) |
| `make check-coupling-screen` | the glitch screen of the static nets, which `make checks` leaves out while it fails |
| `make coupled-metrics`, `make coupled-grounded`, `make picture-coupled-top` | after the coupled timing check: the coupled share and longest run of the nets that lose most, the check again with the SPEFs' couplings grounded, and the top's picture with those nets marked |
| `make equiv-mutant-count`, `make equiv-mutant-slot` | equivalence of the top with a surviving slice mutant against the top without it, from reset |
| `make final-slice views-slice`, `make final-top` | one level to GDS, the slice with its abstract and timing views |
| `make signoff-slice`, `make signoff-top` | the whole sign-off of one level |
| `make hold-report-top`, `make clock-reference` | hold paths per bus of the final top; the clock reference of the port budgets |
| `make pin-order PIN_ORDER_SOURCE="run rNN, commit X"` | the pin order tables from the routed top |
| `make drc-review DRC_LEVEL=mre_slice DRC_SEEDS="2 3"` | the deck DRC of a level on further samples of windows; a review, not a sign-off |
| `make ci` | the tests that CI runs |

A release of a new layout takes three steps: `make signoff` (or the two
layouts and the slice's whole run), `make record-top` and, for a new slice
layout, `make record-slice`, with runs/signoff.csv committed, and then
`make signoff SIGNOFF_ARGS=--release`, which finds the layouts built.
Sign-off refuses `--record` together with `--release`.

`make signoff SIGNOFF_ARGS=--release` took 99 minutes in run r11 and
129 minutes in run r12 on the 15-core build machine, most of it the top's deck
DRC and mutants. A run from a fresh clone of commit `b887bfa`, reported in
the review of release 1.0, took 3 hours 21 minutes on a 15-core machine,
with the top's deck DRC at 7,656 s and its mutants at 4,710 s. The time
varies with the machine.

Make `build/` a link to a folder outside the checkout before the first run,
because the flow writes several gigabytes there.

## Tests

The test command is `make ci`. It runs the model's tests, the fault cases of
three of the project's own checks, `signoff run --only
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
