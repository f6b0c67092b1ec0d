#!/usr/bin/env python3
"""Feed points of the slice's grid: where the top's M8 straps land on its M5 straps."""

import argparse
import re
import sys


def m5_straps(path):
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit("power_sources: no SPECIALNETS section")
    straps = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not name:
            continue
        pattern = r"M5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, entry):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            low, high = sorted((int(y0), int(y1)))
            straps.setdefault(name.group(1), set()).add((int(x0) / units, low / units, high / units, int(width) / units))
    return straps


def copy_place(path, name):
    """Origin (the lower edge of the placed outline) and orientation of one slice copy in the top's DEF"""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    match = re.search(rf"^\s*-\s+{re.escape(name)}\s+mre_slice\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                      text, re.M)
    if not match:
        raise SystemExit(f"power_sources: no placed mre_slice {name} in {path}")
    orientation = match.group(3)
    if orientation not in ("N", "FN", "FS", "S"):
        raise SystemExit(f"power_sources: {name} is placed {orientation}, which turns the slice's straps across")
    return int(match.group(2)) / units, orientation


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of mre_slice")
    parser.add_argument("--origin-y", type=float, default=422.016, help="slice origin in the top, u_slice0 (R0)")
    parser.add_argument("--orientation", default="N", choices=["N", "FN", "FS", "S"],
                        help="DEF orientation of the copy; FS and S turn the slice upside down")
    parser.add_argument("--height", type=float, default=132.0, help="slice height")
    parser.add_argument("--pitch", type=float, default=21.6, help="pitch of the top's M8 straps of one net")
    parser.add_argument("--offset", nargs=2, action="append", metavar=("NET", "UM"),
                        help="centre of the net's first M8 strap in the top's coordinates")
    parser.add_argument("--toml", help="sign-off configuration whose source lists are replaced")
    parser.add_argument("--out", help="write the changed configuration here instead of over --toml")
    parser.add_argument("--comment", help="a line written above [power] in the changed configuration")
    parser.add_argument("--top-def", help="routed DEF of mre_top: take --origin-y and --orientation from --copy there")
    parser.add_argument("--copy", help="instance name of the slice copy in --top-def, such as u_slice2")
    args = parser.parse_args()
    if args.top_def or args.copy:
        if not (args.top_def and args.copy):
            raise SystemExit("power_sources: --top-def and --copy go together")
        args.origin_y, args.orientation = copy_place(args.top_def, args.copy)
        print(f"power_sources: {args.copy} at y {args.origin_y:.3f}, {args.orientation}", file=sys.stderr)
    offsets = dict((net, float(um)) for net, um in (args.offset or [["VDD", "5.0"], ["VSS", "15.8"]]))

    straps = m5_straps(args.def_file)
    text = []
    for net, offset in offsets.items():
        rows = []
        first = offset + args.pitch * ((args.origin_y - offset) // args.pitch + 1)
        y = first - args.origin_y
        while y < args.height:
            rows.append(round(y, 3))
            y += args.pitch
        # A copy flipped north to south meets each row at the mirrored height
        # of its own grid
        if args.orientation in ("FS", "S"):
            rows = sorted(round(args.height - row, 3) for row in rows)
        # A wide strap takes a via stack over its whole width: feed it at its
        # middle and 0.06 um inside each edge
        points = set()
        for x, low, high, width in straps.get(net, ()):
            across = [x] if width < 0.3 else [x - width / 2 + 0.06, x, x + width / 2 - 0.06]
            points.update((round(spot, 3), row) for spot in across for row in rows if low <= row <= high)
        points = sorted(points)
        if not points:
            raise SystemExit(f"power_sources: no M5 strap of {net} meets an M8 strap")
        print(f"power_sources: {net} fed at {len(points)} points, M8 rows at {' '.join(f'{row:.3f}' for row in rows)}", file=sys.stderr)
        lines = []
        for row in rows:
            entries = [f'["M5", {x:.3f}, {row:.3f}]' for x, y in points if y == row]
            for start in range(0, len(entries), 6):
                lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
        text += [f"sources.{net} = ["] + lines + ["]"]

    if not args.toml:
        print("\n".join(text))
        return 0
    config = open(args.toml).read()
    pattern = r"^sources\.VDD = \[.*?^sources\.VSS = \[.*?^\]\n"
    if not re.search(pattern, config, re.M | re.S):
        raise SystemExit(f"power_sources: no sources.VDD and sources.VSS lists in {args.toml}")
    if args.comment:
        config = re.sub(r"^\[power\]\n", lambda match: f"# {args.comment}\n[power]\n", config, count=1, flags=re.M)
    config = re.sub(pattern, lambda match: "\n".join(text) + "\n", config, count=1, flags=re.M | re.S)
    out = args.out or args.toml
    open(out, "w").write(config)
    print(f"power_sources: {out} written", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
