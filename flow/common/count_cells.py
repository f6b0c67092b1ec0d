#!/usr/bin/env python3
"""Cell count by kind and threshold voltage, from a netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_verilog(text):
    body = re.sub(r"//.*|/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, flags=re.M)


def masters_from_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.M | re.S)
    if not section:
        raise SystemExit("count_cells: no COMPONENTS section")
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--slvt-limit", type=float, default=None,
                        help="fail if SLVT exceeds this share of the cells, in percent")
    args = parser.parse_args()

    text = open(args.netlist).read()
    masters = masters_from_def(text) if args.netlist.endswith(".def") else masters_from_verilog(text)
    keywords = {"module", "input", "output", "wire", "assign", "endmodule", "inout"}
    masters = [m for m in masters if m not in keywords]

    kinds = Counter()
    threshold = Counter()
    for master in masters:
        if master.startswith("fakeram"):
            kinds["macros"] += 1
            continue
        if PHYSICAL.match(master):
            kinds["taps and fill"] += 1
            continue
        kinds["cells"] += 1
        if re.match(r"^(DFF|SDF|ASYNC)", master):
            kinds["flops"] += 1
            kinds["scan flops" if master.startswith("SDF") else "plain flops"] += 1
        elif master.startswith("ICG"):
            kinds["clock gates"] += 1
        suffix = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
        if not suffix:
            raise SystemExit(f"count_cells: {master} has no threshold suffix")
        threshold[THRESHOLDS[suffix.group(1)]] += 1

    cells = kinds["cells"]
    print(f"count_cells: {args.netlist}")
    rows = [("cells", cells), ("flops", kinds["flops"]), ("  scan flops", kinds["scan flops"]),
            ("  plain flops", kinds["plain flops"]), ("clock gates", kinds["clock gates"]),
            ("macros", kinds["macros"]), ("taps and fill", kinds["taps and fill"])]
    for name, value in rows:
        print(f"  {name:<14} {value:>7}")
    for name in ("RVT", "LVT", "SLVT"):
        share = 100.0 * threshold[name] / cells if cells else 0.0
        print(f"  {name:<14} {threshold[name]:>7}  {share:5.1f}%")

    if args.slvt_limit is not None and cells:
        share = 100.0 * threshold["SLVT"] / cells
        if share > args.slvt_limit:
            print(f"count_cells: FAIL, SLVT is {share:.1f}% of the cells, over {args.slvt_limit}%")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
