#!/usr/bin/env python3
"""Copy of a SPEF with every coupling capacitance grounded

Each coupling capacitance in a net's *CAP section becomes a ground
capacitance of the same value on that net's node, so that a timer reads the
same loads without any neighbour. Used to see whether a timing model reads
the coupling capacitances at all.
"""

import argparse
import sys


def number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()
    grounded = 0
    in_caps = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if line.startswith("*CAP"):
                in_caps = True
            elif line.startswith(("*RES", "*END", "*D_NET")):
                in_caps = False
            elif in_caps and len(fields) == 4 and not number(fields[2]):
                line = f"{fields[0]} {fields[1]} {fields[3]}\n"
                grounded += 1
            target.write(line)
    if not grounded:
        print(f"ground_coupling: FAIL {args.spef} holds no coupling capacitance")
        return 1
    print(f"ground_coupling: {grounded} coupling capacitances grounded in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
