#!/usr/bin/env python3
"""Simulation models of the standard cells, from their Liberty functions"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

GROUPS = ("AO_{vt}_TT_nldm_211120", "INVBUF_{vt}_TT_nldm_220122", "OA_{vt}_TT_nldm_211120",
          "SIMPLE_{vt}_TT_nldm_211120", "SEQ_{vt}_TT_nldm_220123")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the typical libraries of every threshold
    library = os.path.join(args.flow_home, "platforms/asap7/lib/NLDM")
    commands = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in GROUPS:
            name = f"asap7sc7p5t_{group.format(vt=vt)}.lib"
            source = os.path.join(library, name)
            if not os.path.exists(source):
                source += ".gz"
            if not os.path.exists(source):
                print(f"cell_models: FAIL no library {name}")
                return 1
            commands.append(f"read_liberty -ignore_miss_func {source}")
    print(f"cell_models: reading {len(commands)} libraries")
    commands.append(f"write_verilog -noattr {args.out}")
    result = subprocess.run([args.yosys, "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        print("cell_models: FAIL the Liberty reader stopped")
        return 1

    # Clock gates have a model of their own (read_liberty skips them), and
    # taps and fill get empty modules so that a netlist that lists them elaborates
    text = open(args.out).read()
    defined = set(re.findall(r"^module (\w+)", text, re.M))
    if any(name.startswith("ICG") for name in defined):
        print("cell_models: FAIL the Liberty reader wrote a clock gate model")
        return 1
    stubs = []
    for name, cell in sorted(netlist.read_lef(netlist.platform_lefs(args.flow_home)).items()):
        if name not in defined and not cell["pins"]:
            stubs.append(f"module {name};\nendmodule\n")
    with open(args.out, "a") as file:
        file.write("".join(stubs))
    print(f"cell_models: {len(defined)} cells and {len(stubs)} physical cells written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
