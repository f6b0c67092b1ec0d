# Ashford-MRE

Ashford-MRE is the multicast cell replication engine of a switch fabric chip.
It takes 64-byte cells from eight ingress ports and copies each one to the
egress ports in its group's destination bitmap, with fanout splitting, one
cell per ingress and one copy per egress in every four-cycle slot. It is
built in ASAP7 for 850 MHz at the SS corner: a north-south spine with the
arbiter, the 8x8 crossbar of 128-bit beats and the APB block, and eight
copies of one hardened port slice, each with four SRAM macros.

<img src="runs/pictures/r02_top_place.png" width="220" alt="mre_top placed">

## Targets

Figures are from the runs named, on the commits given in runs/README.rst.
Nothing is signed off yet: the layout has reached placement at both levels.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Saturation fill (`bench_egress_fill_pct`) | at least 95% | model: 100% at depth 10 and above; bench: see below | model |
| Residue latency, request register to residue | at most 4 cycles | 4 by construction (R, REQ, G, GP) | not yet measured on a netlist |
| Copy latency, grant to egress buffer | at most 6 cycles | 3 by construction (XI, XO, EI) | not yet measured on a netlist |
| Slice setup at SS, placed | WNS no worse than -59 ps | 0 (worst +98.4 ps) | r01 |
| Top setup at SS, placed, `func` / `shift` | WNS no worse than -59 ps | +3.1 ps / +3807 ps | r03 |
| SLVT share | at most 25% per level | slice 2 cells, top 0 | r01, r03 |
| Slice size | estimate 24,000 cells | 11,112 after synthesis | r01 |
| Top size | estimate 16,000 cells | 16,147 placed | r03 |
| Static IR drop | 0.75% slice, 2.25% top | not yet run | |
| Hold at FF, DRC, LVS, flat timing | clean | not yet run | |

## What is closed and what is open

Closed, as of the commit that carries this README:

- The specification (doc/plan.rst), the interface (doc/interface.rst), the
  bus plan, the integration notes and the design-review table.
- The reference model and its tests.
- The RTL of both levels at full size, with `EGRESS_DEPTH` = 15.
- Both levels through placement on their floorplans, with scan flops and
  chains and clock gates, within 5% of the period.

Open:

- The testbench and mutation testing are being brought up; their state is in
  tb/README.rst.
- Clock trees, routing, GDS, abstracts, the whole sign-off run of each level
  and flat timing.
- The slice outline is not frozen.

## Building

You need the tools listed in tools/README.rst, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and the `signoff` command, which is the
project's sign-off.

| Command | What it does |
|---|---|
| `make` | synthesizes and places both levels |
| `make place-slice`, `make place-top` | one level through placement |
| `make equiv-slice` | proves the slice netlist equal to its RTL |
| `make ci` | the tests that CI runs |

Make `build/` a link to a folder outside the checkout before the first run,
because the flow writes several gigabytes there.

## Tests

The test command is `make ci`. It runs the model's tests, the fault cases of
the project's own checks, `signoff run --only lock,design,bench,mutants`
at both levels, the slice flow through placement with its checks, the
equivalence proof, and `signoff run --early` on both levels, and ends with a
line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels |
| tb/ | the top-level testbench and the macro models |
| model/ | the reference model |
| constraints/ | one SDC per mode and level |
| flow/ | floorplan, power grid, scan and placement scripts, per level |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, bus plan, integration notes, design review |
| runs/ | the table of runs and a record of each |
| tests/ | the project's own tests and their inputs |
