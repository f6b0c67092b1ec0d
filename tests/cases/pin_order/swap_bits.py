#!/usr/bin/env python3
"""Copy of a DEF with two pins of a bus on each other's location"""

import argparse
import re
import sys

PLACEMENT = re.compile(r"^(.*\+\s+(?:PLACED|FIXED|COVER)\s+)(\(\s*-?\d+\s+-?\d+\s*\))(.*)$", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("out")
    parser.add_argument("--pins", nargs=2, default=["ing2_beat[5]", "ing2_beat[6]"])
    args = parser.parse_args()

    # Find the placement line of each pin
    lines = open(args.layout).readlines()
    found = {}
    inside = False
    current = None
    for number, line in enumerate(lines):
        if re.match(r"^PINS\s+\d+", line):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside:
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                current = start.group(1).replace("\\", "")
            if current in args.pins and PLACEMENT.match(line):
                found[current] = number
    missing = [name for name in args.pins if name not in found]
    if missing:
        print(f"swap_bits: {', '.join(missing)} not placed in the PINS section of {args.layout}")
        return 1

    # Swap the two locations
    first, second = (found[name] for name in args.pins)
    head_first, place_first, tail_first = PLACEMENT.match(lines[first]).groups()
    head_second, place_second, tail_second = PLACEMENT.match(lines[second]).groups()
    lines[first] = head_first + place_second + tail_first
    lines[second] = head_second + place_first + tail_second
    with open(args.out, "w") as target:
        target.writelines(lines)
    print(f"swap_bits: {args.pins[0]} now at {place_second}, {args.pins[1]} at {place_first} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
