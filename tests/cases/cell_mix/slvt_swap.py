#!/usr/bin/env python3
"""Copy of a DEF with every third standard cell moved to its SLVT variant"""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout")
    parser.add_argument("out")
    args = parser.parse_args()

    count = 0
    swapped = 0
    inside = False
    with open(args.layout) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = re.match(r"^(\s*-\s+\S+\s+)(\S+)_ASAP7_75t_(R|L)(\s.*)$", line, re.S) if inside else None
            if match and not re.match(r"^(TAPCELL|FILLER|DECAP)", match.group(2)):
                count += 1
                if count % 3 == 0:
                    line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}"
                    swapped += 1
            target.write(line)
    print(f"slvt_swap: {swapped} of {count} standard cells made SLVT in {args.out}")


if __name__ == "__main__":
    main()
