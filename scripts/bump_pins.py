#!/usr/bin/env python3
"""Supply pins of the top's abstract at its bump sites"""

import argparse
import re
import sys
import tomllib

PAD = 16.0
LAYER = "M9"


def bump_sites(points):
    """Bump centres from the sign-off feed points: each pad's points lie on one strap and span the pad"""
    columns = {}
    for layer, x, y in points:
        if layer != LAYER:
            raise ValueError(f"a feed point on {layer}, not on {LAYER}")
        columns.setdefault(float(x), []).append(float(y))
    sites = []
    for x, ys in sorted(columns.items()):
        ys.sort()
        group = [ys[0]]
        for y in ys[1:] + [None]:
            if y is not None and y - group[0] <= PAD + 1e-6:
                group.append(y)
                continue
            if abs(group[-1] - group[0] - PAD) > 1e-6:
                raise ValueError(f"the points at x {x:g} from y {group[0]:g} span {group[-1] - group[0]:g} um, "
                                 f"not a {PAD:g} um pad")
            sites.append((x, (group[0] + group[-1]) / 2))
            if y is not None:
                group = [y]
    return sites


def supply_pins(text):
    """{net: (start, end, [(x1, y1, x2, y2)])}: each supply pin's place in the text and its rectangles on M9"""
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        if not re.search(r"USE (POWER|GROUND) ;", body):
            continue
        rectangles = []
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^;]+;\n)+)", body):
            if layer == LAYER:
                rectangles += [tuple(float(value) for value in rect.split())
                               for rect in re.findall(r"RECT\s+([^;]+);", shapes)]
        pins[match.group(1)] = (match.start(), match.end(), rectangles)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract as the writer left it")
    parser.add_argument("--toml", required=True, help="sign-off configuration whose [power] sources are the bumps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-layers", nargs="*", default=[],
                        help="layers to block over the whole outline, where the block's straps cover them")
    args = parser.parse_args()

    text = open(args.lef).read()
    sources = tomllib.load(open(args.toml, "rb")).get("power", {}).get("sources", {})
    pins = supply_pins(text)
    failed = 0
    added = {}
    for net in ("VDD", "VSS"):
        if net not in sources:
            print(f"bump_pins: FAIL {args.toml} lists no bumps of {net}")
            failed += 1
            continue
        if net not in pins:
            print(f"bump_pins: FAIL {args.lef} has no supply pin {net}")
            failed += 1
            continue
        try:
            sites = bump_sites(sources[net])
        except ValueError as error:
            print(f"bump_pins: FAIL {net}: {error}")
            failed += 1
            continue

        # Give each bump a port of its own: the strap under the pad
        ports = []
        for x, y in sites:
            straps = [rect for rect in pins[net][2] if rect[0] <= x <= rect[2] and rect[1] <= y - PAD / 2
                      and y + PAD / 2 <= rect[3]]
            if not straps:
                print(f"bump_pins: FAIL {net} bump at {x:g} {y:g} stands on no {LAYER} strap of {net}")
                failed += 1
                continue
            x1, _, x2, _ = straps[0]
            ports.append(f"    PORT\n      CLASS BUMP ;\n      LAYER {LAYER} ;\n"
                         f"        RECT  {x1:g} {y - PAD / 2:g} {x2:g} {y + PAD / 2:g} ;\n    END\n")
        added[net] = ports
        straps = len({x for x, _ in sites})
        print(f"bump_pins: {net} {len(ports)} bumps on {straps} {LAYER} straps, one port each")

    if failed:
        print(f"bump_pins: FAIL {failed} problems, {args.out} not written")
        return 1

    # Block the strap layers over the whole outline. The writer shows the
    # supply straps there only where they touch the edge, so a chip router
    # would otherwise take the layer for free.
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    obstruction = re.search(r"^  OBS\n", text, re.M)
    if args.block_layers and (not size or not obstruction):
        print(f"bump_pins: FAIL {args.lef} has no SIZE or OBS to add {', '.join(args.block_layers)} to")
        return 1
    if args.block_layers:
        blocks = "".join(f"    LAYER {layer} ;\n      RECT 0 0 {size.group(1)} {size.group(2)} ;\n"
                         for layer in args.block_layers)
        text = text[:obstruction.end()] + blocks + text[obstruction.end():]
        print(f"bump_pins: {', '.join(args.block_layers)} blocked over {size.group(1)} x {size.group(2)} um")

    # Insert the ports before each pin's end, the later pin first
    for net, (start, end, _) in sorted(pins.items(), key=lambda item: -item[1][0]):
        if net not in added:
            continue
        closing = text.rindex(f"  END {net}\n", start, end)
        text = text[:closing] + "".join(added[net]) + text[closing:]
    with open(args.out, "w") as output:
        output.write(text)
    print(f"bump_pins: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
