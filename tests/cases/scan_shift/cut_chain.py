#!/usr/bin/env python3
"""Copy of a netlist with the scan input of one scan flop tied low, which cuts its chain"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    # Pick the scan flop in the middle of the sorted names
    module = next(iter(netlist.read_verilog(args.netlist).values()))
    flops = sorted(name for name, instance in module.instances.items() if instance.master.startswith("SDF"))
    victim = flops[len(flops) // 2]

    # Tie its SI pin in the text, leaving everything else as written
    text = open(args.netlist).read()
    reference = re.escape(victim if re.match(r"^[A-Za-z_][\w$]*$", victim) else f"\\{victim} ")
    match = re.search(rf"\s{reference}\s*\((.*?)\);", text, re.S)
    if not match or ".SI(" not in match.group(1):
        raise SystemExit(f"cut_chain: no SI pin on {victim}")
    body = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", match.group(1))
    with open(args.out, "w") as file:
        file.write(text[:match.start(1)] + body + text[match.end(1):])
    print(f"cut_chain: SI of {victim} tied low in {args.out}")


if __name__ == "__main__":
    main()
