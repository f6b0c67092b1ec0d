#!/usr/bin/env python3
# Spare cell clusters

import argparse
import math
import random
import re
import sys
from collections import defaultdict

CONTROL_BITS = 32
CONTROL_WEIGHT = 8
MIN_BIN_CELLS = 30
MIN_SPACING = 8.0


def register_base(name):
    name = name.replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def read_cells(path):
    cells = []
    with open(path) as handle:
        next(handle)
        for line in handle:
            name, master, x, y, flop = line.rstrip("\n").split("\t")
            cells.append((name, master, float(x), float(y), flop == "1" and not master.startswith("ICG")))
    return cells


def read_boxes(path):
    boxes = []
    if path:
        with open(path) as handle:
            for line in handle:
                if line.strip():
                    boxes.append(tuple(float(value) for value in line.split()[:4]))
    return boxes


def control_registers(cells):
    bits = defaultdict(int)
    for name, _, _, _, flop in cells:
        if flop:
            bits[register_base(name)] += 1
    return [cell for cell in cells if cell[4] and bits[register_base(cell[0])] <= CONTROL_BITS]


def parse_mix(text):
    mix = []
    for item in text.split():
        master, kind, count = item.split(":")
        mix.append((master, kind, int(count)))
    return mix


def kmeans(points, weights, count, seed=1):
    generator = random.Random(seed)
    centres = [points[generator.randrange(len(points))]]
    while len(centres) < count:
        distances = [min((px - cx) ** 2 + (py - cy) ** 2 for cx, cy in centres) * weight
                     for (px, py), weight in zip(points, weights)]
        pick = generator.uniform(0, sum(distances))
        for point, distance in zip(points, distances):
            pick -= distance
            if pick <= 0:
                centres.append(point)
                break
        else:
            centres.append(points[-1])
    for _ in range(40):
        sums = [[0.0, 0.0, 0.0] for _ in centres]
        for (px, py), weight in zip(points, weights):
            nearest = min(range(len(centres)),
                          key=lambda k: (px - centres[k][0]) ** 2 + (py - centres[k][1]) ** 2)
            sums[nearest][0] += px * weight
            sums[nearest][1] += py * weight
            sums[nearest][2] += weight
        centres = [(sx / sw, sy / sw) if sw else centre for (sx, sy, sw), centre in zip(sums, centres)]
    return centres


def push_out(centre, boxes, margin, region=None):
    def blocked(x, y):
        outside = region is not None and not (region[0] <= x <= region[2] and region[1] <= y <= region[3])
        return outside or any(x0 - margin < x < x1 + margin and y0 - margin < y < y1 + margin
                              for x0, y0, x1, y1 in boxes)

    x, y = centre
    for _ in range(4):
        inside = [box for box in boxes if box[0] - margin < x < box[2] + margin and box[1] - margin < y < box[3] + margin]
        if not inside:
            break
        x0, y0, x1, y1 = inside[0]
        exits = [(x - (x0 - margin), (x0 - margin, y)), ((x1 + margin) - x, (x1 + margin, y)),
                 (y - (y0 - margin), (x, y0 - margin)), ((y1 + margin) - y, (x, y1 + margin))]
        free = [exit for exit in exits if not blocked(*exit[1])]
        x, y = min(free or exits)[1]
    return x, y


def separate(centres, boxes, spacing, region):
    placed = []
    for x, y in centres:
        step = 0
        while any(math.hypot(x - px, y - py) < spacing for px, py in placed) and step < 40:
            step += 1
            offset = spacing * ((step + 1) // 2) * (1 if step % 2 else -1)
            x, y = push_out((centres[len(placed)][0], centres[len(placed)][1] + offset), boxes, 3.0, region)
        placed.append((x, y))
    return placed


def main():
    parser = argparse.ArgumentParser(description="place spare cell clusters over the logic of a level")
    parser.add_argument("--cells", required=True, help="placed cells: name, master, x, y, flop (tab separated)")
    parser.add_argument("--keepouts", help="boxes that take no spare: fences, blockages, macros")
    parser.add_argument("--region", help="x0 y0 x1 y1: only cells inside it shape the clusters")
    parser.add_argument("--core", required=True, help="x0 y0 x1 y1 of the core")
    parser.add_argument("--grid", required=True, help="COLUMNS ROWS of the grid over the region")
    parser.add_argument("--extra", type=int, default=0, help="clusters added at the centres of the control registers")
    parser.add_argument("--mix", required=True, help="MASTER:KIND:COUNT for each kind of a cluster")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    boxes = read_boxes(args.keepouts)
    mix = parse_mix(args.mix)
    core = [float(value) for value in args.core.split()]
    region = [float(value) for value in args.region.split()] if args.region else core

    def inside(cell):
        return region[0] <= cell[2] <= region[2] and region[1] <= cell[3] <= region[3]

    chosen = [cell for cell in cells if inside(cell)]
    control = {cell[0] for cell in control_registers(cells)}
    if not chosen:
        sys.exit("spare_plan: FAIL no placed cell inside the region")
    points = [(cell[2], cell[3]) for cell in chosen]
    weights = [CONTROL_WEIGHT if cell[0] in control else 1 for cell in chosen]
    print(f"spare_plan: {len(chosen)} cells in the region, {sum(1 for cell in chosen if cell[0] in control)} "
          f"of them control registers")

    # One cluster at the weighted centre of the cells in each grid bin
    columns, rows = (int(value) for value in args.grid.split())
    width = (region[2] - region[0]) / columns
    height = (region[3] - region[1]) / rows
    bins = defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for (px, py), weight in zip(points, weights):
        key = (min(int((px - region[0]) / width), columns - 1), min(int((py - region[1]) / height), rows - 1))
        bins[key][0] += px * weight
        bins[key][1] += py * weight
        bins[key][2] += weight
        bins[key][3] += 1
    least = MIN_BIN_CELLS
    centres = [(sx / sw, sy / sw) for (sx, sy, sw, count) in bins.values() if count >= least]
    print(f"spare_plan: {len(centres)} of {columns * rows} grid bins hold logic")

    # More clusters where the control registers sit
    if args.extra:
        control_points = [(cell[2], cell[3]) for cell in chosen if cell[0] in control]
        centres += kmeans(control_points, [1] * len(control_points), args.extra)

    centres = [push_out(centre, boxes, 3.0, region) for centre in centres]
    centres = separate(centres, boxes, MIN_SPACING, region)
    centres = [(min(max(x, core[0] + 4), core[2] - 4), min(max(y, core[1] + 4), core[3] - 4)) for x, y in centres]
    centres.sort(key=lambda centre: (round(centre[1], 1), centre[0]))

    with open(args.out, "w") as handle:
        handle.write("cluster\tx\ty\tname\tmaster\tkind\n")
        for index, (x, y) in enumerate(centres):
            for master, kind, count in mix:
                for number in range(count):
                    name = f"spare_{index:02d}_{kind}_{number}"
                    handle.write(f"{index}\t{x:.3f}\t{y:.3f}\t{name}\t{master}\t{kind}\n")
            print(f"spare_plan: cluster {index:02d} at ({x:.1f}, {y:.1f})")

    # Distance from each control register to its nearest cluster
    worst = 0.0
    for cell in cells:
        if cell[0] in control:
            worst = max(worst, min(math.hypot(cell[2] - x, cell[3] - y) for x, y in centres))
    per_cluster = sum(count for _, _, count in mix)
    print(f"spare_plan: {len(centres) * per_cluster} spares in {len(centres)} clusters of {per_cluster}, "
          f"{len(control)} control registers, the farthest {worst:.1f} um from a cluster centre")


if __name__ == "__main__":
    main()
