#!/usr/bin/env python3
"""Copy of a SPEF with every capacitance and resistance scaled"""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--factor", type=float, default=10.0)
    args = parser.parse_args()

    section = None
    scaled = 0
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if fields and fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = fields[0]
            elif fields and fields[0] == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * args.factor:.6g}\n"
                section = None
            elif section in ("*CAP", "*RES") and len(fields) >= 3 and fields[0].isdigit():
                fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            target.write(line)
    print(f"scale_spef: {scaled} values scaled by {args.factor} in {args.out}")


if __name__ == "__main__":
    main()
