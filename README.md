# Ashford-MRE

Ashford-MRE is the multicast cell replication engine of a switch fabric chip.
It takes 64-byte cells from eight ingress ports and copies each one to the
egress ports in its group's destination bitmap, with fanout splitting, one
cell per ingress and one copy per egress in every four-cycle slot. It is
built in ASAP7 for 850 MHz at the SS corner: a north-south spine with the
arbiter, the 8x8 crossbar of 128-bit beats and the APB block, and eight
copies of one hardened port slice, each with four SRAM macros.

<img src="runs/pictures/r06_top_routed.png" width="220" alt="mre_top routed">

## Targets

Figures are from the runs named, whose records and commits are in
runs/README.rst. **The design is not signed off**: neither level has a
SIGNOFF PASS yet, and the open items are listed below.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Saturation fill (`bench_egress_fill_pct`) | at least 95% | 100% (bench and model) | r05, r06 |
| Residue latency, R to updated R | at most 4 cycles | 4, on the final netlist | own latency check, r06 |
| Copy latency, grant to egress buffer | at most 6 cycles | 3, on the final netlist | own latency check, r06 |
| Slice setup at SS / hold at FF | 0 or better | +83.5 ps / +8.6 ps | r05 |
| Top setup at SS / hold at FF | 0 or better | met in every mode and corner (slack check passes) | r06 |
| Flat timing across both levels | 0 or better | setup +70.2 ps; hold at FF **-3.1 ps** (one scan input) | own flat-timing check, r06 |
| SLVT share | at most 25% per level | slice 0.03%, top 2.9% | r05, r06 |
| Static IR drop | 0.75% slice, 2.25% top, 3% summed | slice 0.56% (VDD), 0.51% (VSS); top passes its 2.25% | r05, r06 |
| Slice outline at 53% | fixed at RTL freeze | 111.9 x 132 um, 53.06% | r05 |
| DRC and LVS | clean | slice clean; top LVS clean, DRC see r06 | r05, r06 |
| Coverage | 90% of lines and branches | top 97.3% / 99.5%, slice 94.2% / 98.2% | r05, r06 |
| Mutants | 85% and 70% | top 28 of 30 and 20 of 20; slice **23 of 30** | r05, r06 |
| Slice size | estimate 24,000 cells | 11,072 after synthesis, 16,062 placed | r05 |
| Top size | estimate 16,000 cells | 17,824 placed | r06 |

## What is closed and what is open

RTL freeze: the RTL was frozen at commit `da2f6e0`, with the slice outline
fixed at 111.9 x 132 um (derived in doc/plan.rst, Slice outline). From then
on every RTL change needs a reason from a report, a review or a failing
test. The figures above come from the commits named in runs/README.rst, the
latest being the one that carries this README's last change.

Closed:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  bus plan, the integration notes, the design-review table and the own
  checks' table (doc/checks.rst).
- The reference model and its tests, and the twelve-run testbench, which
  agree on the saturation fill.
- The RTL of both levels at full size, with `EGRESS_DEPTH` = 15.
- Both levels through routing and GDS with scan, clock gates and clock
  trees, the slice's abstract and timing views, and a whole sign-off run of
  each level.
- The project's own checks: scan shift through all 19 chains, no unknown
  control output after reset, cell mix, summed IR drop, the bus plan against
  the routed top, both latencies on the final netlist, and flat timing.

Open (each stands in signoff/pending):

- `mre_slice:mutants:all`: 23 of 30 mutants caught at the slice, 26 needed.
  Five survivors change the payload corrector for a payload bit that the
  interface's error injection cannot reach (it flips bits 0 and 1 only).
- `flat_timing`: flat FF hold misses by 3.1 ps on `scan_in[17]` into the
  spine's scan chain, which neither level shows alone. It needs a hold
  buffer by ECO on the routed top.
- `mre_top:levels:*` and `mre_top:record:run`: the top's whole run cannot
  count the slice as signed off while the slice is open, and its figures
  are not recorded yet.
- The top's deck DRC had not finished when r06 was written; runs/r06 says
  what was seen.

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
| `make final-top` | the top to GDS, with the slices merged |
| `make signoff-slice`, `make signoff-top` | the whole sign-off of one level |
| `make checks` | the project's own checks (doc/checks.rst) |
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
