#!/usr/bin/env python3
"""Copy of the top netlist with more registers on one slice's xbo_beat and xbo_valid"""

import argparse
import re


def argument(text, start):
    """Text inside the parentheses that open at start, and the index after them"""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise SystemExit("add_station: unbalanced parentheses")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--slice", default="u_slice2")
    parser.add_argument("--flop", default="DFFHQx4_ASAP7_75t_R")
    parser.add_argument("--depth", type=int, default=1, help="registers in a row")
    args = parser.parse_args()

    text = open(args.netlist).read()
    block = re.search(rf"\bmre_slice\s+{args.slice}\s*\(", text)
    if not block:
        raise SystemExit(f"add_station: no mre_slice {args.slice}")
    added = []
    for pin, net in (("xbo_beat", "station_beat"), ("xbo_valid", "station_valid")):
        found = re.compile(rf"\.{pin}\s*\(").search(text, block.end())
        inside, after = argument(text, found.end() - 1)
        inside = inside.strip()
        items = [item.strip() for item in inside[1:-1].split(",")] if inside.startswith("{") else [inside]
        width = len(items)
        for stage in range(args.depth):
            added.append(f" wire [{width - 1}:0] {net}{stage};\n")
            for position, item in enumerate(items):
                bit = width - 1 - position
                source = (item if not item.startswith("\\") else item + " ") if stage == 0 else f"{net}{stage - 1}[{bit}]"
                added.append(f" {args.flop} {net}{stage}_{bit} (.CLK(clk), .D({source}), .Q({net}{stage}[{bit}]));\n")
        text = text[:found.start()] + f".{pin}({net}{args.depth - 1})" + text[after:]
    end = text.rindex("endmodule")
    text = text[:end] + "".join(added) + text[end:]
    with open(args.out, "w") as file:
        file.write(text)
    registers = sum(line.startswith(f" {args.flop}") for line in added)
    print(f"add_station: {registers} registers, {args.depth} in a row, added between the crossbar and {args.slice} in {args.out}")


if __name__ == "__main__":
    main()
