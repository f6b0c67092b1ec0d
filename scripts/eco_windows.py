#!/usr/bin/env python3
"""Deck DRC windows of sign-off runs that the ECO's changed wiring crosses"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db


def window_box(path):
    """A window's clip, as the median of its layers' extents: shapes that
    cross the clip keep their whole extent, and the boundary layer covers
    the die"""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    sides = [[], [], [], []]
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() * box.height() > 0.5 * top.dbbox().width() * top.dbbox().height():
            continue
        for side, value in zip(sides, (box.left, box.bottom, box.right, box.top)):
            side.append(value)
    if not sides[0]:
        raise SystemExit(f"eco_windows: FAIL {path} holds no clipped shape")
    return tuple(sorted(side)[len(side) // 2] for side in sides)


def changed_segments(def_file, nets):
    """Bounding boxes of the routed segments of the listed nets, in um"""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS"):text.index("END NETS")]
    boxes = []
    found = set()
    for block in section.split("\n    - ")[1:]:
        name = block.split(None, 1)[0].replace("\\", "")
        if name not in nets:
            continue
        found.add(name)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split("RECT")[0])
            xs, ys = [], []
            last_x = last_y = None
            for x, y in points:
                last_x = float(x) / units if x != "*" else last_x
                last_y = float(y) / units if y != "*" else last_y
                if last_x is not None and last_y is not None:
                    xs.append(last_x)
                    ys.append(last_y)
            if xs:
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes, nets - found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc", nargs="+", help="drc folders of sign-off runs")
    parser.add_argument("--def", dest="def_file", required=True, help="the patched DEF")
    parser.add_argument("--nets", required=True, help="the route's nets.tsv: the changed nets")
    args = parser.parse_args()

    nets = {line.split("\t")[0] for line in open(args.nets).readlines()[1:] if line.strip()}
    boxes, missing = changed_segments(args.def_file, nets)
    if missing:
        print(f"eco_windows: FAIL {len(missing)} changed nets have no wiring in {args.def_file}, first {sorted(missing)[0]}")
        return 1
    print(f"eco_windows: {len(nets)} changed nets, {len(boxes)} routed segments")
    crossed = set()
    drawn = 0
    for folder in args.drc:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            print(f"eco_windows: FAIL {folder} holds no window")
            return 1
        for path in files:
            x0, y0, x1, y1 = window_box(path)
            drawn += 1
            hits = sum(1 for bx0, by0, bx1, by1 in boxes if bx0 <= x1 and bx1 >= x0 and by0 <= y1 and by1 >= y0)
            if hits:
                crossed.add((round(x0, 1), round(y0, 1), round(x1, 1), round(y1, 1)))
                print(f"eco_windows: {path} ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) holds {hits} changed segments")
    print(f"eco_windows: {len(crossed)} of {drawn} windows drawn cross the ECO's changed wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
