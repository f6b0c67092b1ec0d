# Ashford-MRE

Ashford-MRE is the multicast cell replication engine of a switch fabric chip.
It takes 64-byte cells from eight ingress ports and copies each one to the
egress ports in its group's destination bitmap, with fanout splitting, one
cell per ingress and one copy per egress in every four-cycle slot. It is
built in ASAP7 for 850 MHz at the SS corner: a north-south spine with the
arbiter, the 8x8 crossbar of 128-bit beats and the APB block, and eight
copies of one hardened port slice, each with four SRAM macros.

<img src="runs/pictures/r07_top_routed.png" width="220" alt="mre_top routed">

## Targets

Figures are from the runs named, whose records and commits are in
runs/README.rst. Both levels are signed off. `signoff run` said SIGNOFF PASS
for `mre_slice` on commit `645d349` and for `mre_top` on commit `ee46ad6`
(layout from the flow of `3c766a5`), in run r07. Run r08 rebuilt both levels
from an empty build folder on commit `633b283`, with no change to the RTL,
constraints or flow, and both whole runs said SIGNOFF PASS again with the
same figures. After a testbench change, both whole runs said SIGNOFF PASS
once more on commit `c101465`, on the same layouts, and the own checks
passed on the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Saturation fill (`bench_egress_fill_pct`) | at least 95% | 100% (bench and model) | r07 |
| Residue latency, R to updated R | at most 4 cycles | 4, on the final netlist | own latency check, r07 |
| Copy latency, grant to egress buffer | at most 6 cycles | 3, on the final netlist | own latency check, r07 |
| Slice setup at SS / hold at FF | 0 or better | +83.5 ps / +8.6 ps | r05, again in r07 |
| Top setup at SS / hold at FF | 0 or better | +76.6 ps / +5.2 ps | r07 |
| Flat timing across both levels | 0 or better | setup +81.0 ps, hold at SS +31.5 ps, hold at FF +3.4 ps | own flat-timing check, r07 |
| SLVT share | at most 25% per level | slice 0.03%, top 3.6% | r07 |
| Static IR drop | 0.75% slice, 2.25% top, 3% summed | slice 0.56% / 0.51% fed as `u_slice0`, 0.64% / 0.56% at the worst copy; top 1.86% / 1.72%; summed with the worst copy 2.49% / 2.29% (VDD / VSS) | r07, copies and sum r08 |
| Power at TT, workload | none given | 18.8 mW a slice, 160.4 mW in all | r07 |
| Slice outline at 53% | fixed at RTL freeze | 111.9 x 132 um, 53.06% | r05 |
| DRC and LVS | clean | clean at both levels | r07 |
| Coverage | 90% of lines and branches | top 97.3% / 99.5%, slice 94.2% / 98.2% | r07 |
| Mutants | 85% and 70% | top 29 of 30 and 20 of 20, slice 28 of 30 and 20 of 20 | r07 |
| Slice size | estimate 24,000 cells | 11,072 after synthesis, 16,062 placed | r05 |
| Top size | estimate 16,000 cells | 17,701 after the hold ECO | r07 |

## What is closed and what is open

RTL freeze: the RTL was frozen at commit `da2f6e0`, with the slice outline
fixed at 111.9 x 132 um (derived in doc/plan.rst, Slice outline). No RTL
change has been made since. From then on every RTL change needs a reason
from a report, a review or a failing test.

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  bus plan, the integration notes, the design-review table and the own
  checks' table (doc/checks.rst).
- The reference model and its tests, and the twelve-run testbench, which
  agree on the saturation fill. The SRAM models can flip stored bits, which
  reaches every column of the payload corrector.
- The RTL of both levels at full size, with `EGRESS_DEPTH` = 15.
- Both levels through routing and GDS with scan, clock gates and clock
  trees, the slice's abstract and timing views, the top's hold repair by ECO
  on the routed database, and a whole sign-off run of each level that says
  SIGNOFF PASS, with figures in runs/signoff.csv. signoff/pending is empty.
- The project's own checks: scan shift through all 19 chains, no unknown
  control output after reset, cell mix, summed IR drop with the slice's ir
  check run at each of its eight places in the top, the bus plan against
  the routed top, both latencies on the final netlist, and flat timing.
- A rebuild of every result from the committed files into an empty build
  folder (r08), which gave the same sign-off figures as r07.

Open and not checked:

- The deck DRC of a sign-off run checks a sample of windows. With further
  seeds (`make drc-review`, r08), it has passed on 92 of the slice's 168
  windows and on 969 of the top's 1,710. The other windows have not been
  checked.
- Three mutants survive (two at the slice, one at the top), within both
  bars. Each changes behaviour only under clock or reset relations that the
  top never produces. tb/README.rst, Known weaknesses, gives the reasoning:
  for the slice's two, reading and a random simulation; for the top's,
  reading alone. None of it is a proof.
- Flat timing is the project's own check. Sign-off times the top through
  the slices' Liberty views and does not judge it.

The sign-off command itself was not found at fault anywhere, so no item is
open for a tool reason.

## Building

You need the tools listed in tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is
the project's sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make` | synthesizes and places both levels |
| `make final-slice views-slice` | the slice to GDS, abstract and timing views |
| `make final-top` | the top to GDS, with the slices merged and the hold ECO (`make eco-top`) |
| `make signoff-slice`, `make signoff-top` | the whole sign-off of one level |
| `make checks` | the project's own checks (doc/checks.rst) |
| `make results` | every result in turn: both layouts, both whole sign-off runs, the own checks (about two and a half hours on 15 cores, most of it the top's deck DRC; r08 ran its steps, not the target in one go) |
| `make drc-review DRC_LEVEL=mre_slice DRC_SEEDS="2 3"` | the deck DRC of a level on further samples of windows (`signoff run --only drc --seed N`), and the windows counted over the runs; a review, not a sign-off |
| `make ci` | the tests that CI runs |

Make `build/` a link to a folder outside the checkout before the first run,
because the flow writes several gigabytes there.

## Tests

The test command is `make ci`. It runs the model's tests, the fault cases of
the project's own checks, `signoff run --only lock,design,bench,mutants` at
both levels, the slice flow through placement with its checks, the
equivalence proof, and `signoff run --early` on both levels, and ends with a
line `N passed, N failed`. A level whose only failures stand in
signoff/pending counts as passing there (SIGNOFF OPEN).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| tb/ | the top-level testbench and the macro models |
| model/ | the reference model |
| constraints/ | one SDC per mode and level |
| flow/ | floorplan, power grid, scan, clock tree and routing scripts, per level |
| scripts/ | the project's own checks and the floorplan check |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, bus plan, integration notes, design review, checks |
| runs/ | the table of runs, a record of each, and the recorded sign-off figures |
| tests/ | the project's own tests and their inputs |
