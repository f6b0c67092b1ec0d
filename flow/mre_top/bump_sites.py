#!/usr/bin/env python3
"""Bump sites of the top's supplies, as sign-off power sources."""

import argparse
import re
import sys
import tomllib

PITCH = 50.0
PAD = 16.0
FIRST_ROW = {"VDD": 25.0, "VSS": 50.0}
POINTS = 5


def read_layout(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    start = text.index("\nSPECIALNETS")
    section = text[start:text.index("END SPECIALNETS", start)]
    straps = {}
    for net, body in re.findall(r"^\s*- (\S+) (.*?);\s*$", section, flags=re.M | re.S):
        columns = set()
        for x1, y1, x2, y2 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            if x1 == x2:
                columns.add(float(x1) / units)
        straps[net] = sorted(columns)
    return die, straps


def bump_sources(die, straps):
    # Each rail's bumps stand on its M9 straps every 50 um, VDD from 25 um
    # and VSS from 50 um up, so that the two rails' bumps are staggered. A
    # bump feeds its strap over the 16 um of its pad, here at five points.
    sources = {}
    height = die[3] - die[1]
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            raise SystemExit(f"bump_sites: no M9 strap of {net} in the layout")
        rows = []
        y = die[1] + FIRST_ROW[net]
        while y + PAD / 2 <= die[1] + height:
            rows.append(y)
            y += PITCH
        points = []
        for x in straps[net]:
            for y in rows:
                for step in range(POINTS):
                    offset = -PAD / 2 + step * PAD / (POINTS - 1)
                    points.append(["M9", round(x, 3), round(y + offset, 3)])
        sources[net] = points
    return sources


def as_toml(sources):
    lines = []
    for net, points in sources.items():
        lines.append(f"sources.{net} = [")
        for start in range(0, len(points), POINTS):
            group = points[start:start + POINTS]
            lines.append("  " + ", ".join(f'["M9", {x:g}, {y:g}]' for _, x, y in group) + ",")
        lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of mre_top")
    parser.add_argument("--check", metavar="TOML", help="fail unless the configuration's [power] sources are these")
    args = parser.parse_args()

    die, straps = read_layout(args.def_file)
    sources = bump_sources(die, straps)
    for net, points in sources.items():
        print(f"bump_sites: {net} {len(points) // POINTS} bumps on the M9 straps at x {', '.join(f'{x:g}' for x in straps[net])}",
              file=sys.stderr)
    if not args.check:
        print(as_toml(sources))
        return 0

    given = tomllib.load(open(args.check, "rb")).get("power", {}).get("sources", {})
    failed = 0
    for net, points in sources.items():
        listed = [[layer, float(x), float(y)] for layer, x, y in given.get(net, [])]
        if listed != points:
            print(f"bump_sites: FAIL {net} in {args.check} has {len(listed)} points, the layout's bumps give {len(points)}"
                  f"{'' if len(listed) != len(points) else ' at other places'}")
            failed += 1
    if failed:
        return 1
    print(f"bump_sites: {args.check} lists the bump sites of {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
