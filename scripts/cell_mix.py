#!/usr/bin/env python3
"""Threshold mix, utilization and clock tree figures of each level"""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SLVT_LIMIT_PCT = 25.0
CLOCK_LINE = re.compile(r"^clock_tree: (\S+) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)$", re.M)


class MixError(Exception):
    pass


def clock_figures(name, netlist_path, spef, sdc, libs, args, log):
    """Each clock's flop count, latest arrival range and mean at SS, from the timer"""
    environment = dict(os.environ, CLOCK_LIBS=" ".join(libs), CLOCK_NETLIST=netlist_path, CLOCK_TOP=name,
                       CLOCK_SPEF=spef, CLOCK_SDC=sdc)
    with open(log, "w") as output:
        result = subprocess.run(args.sta.split() + ["-no_init", "-exit", args.script], env=environment,
                                stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    clocks = [(clock, int(count), float(low), float(high), float(mean))
              for clock, count, low, high, mean in CLOCK_LINE.findall(text)]
    if result.returncode != 0 or re.search(r"^Error", text, re.M) or not clocks:
        raise MixError(f"{name}: the timer gave no clock figures, see {log}")
    return clocks


def level_figures(name, def_path, cells):
    design = netlist.read_def(def_path)
    units = design["units"]
    counts = {"R": 0, "L": 0, "SL": 0}
    cell_area = 0.0
    block_area = 0.0
    missing = set()
    for instance, (master, _) in design["components"].items():
        if netlist.PHYSICAL.match(master):
            continue
        size = cells.get(master, {}).get("size")
        if size is None:
            missing.add(master)
            continue
        area = size[0] * size[1]
        if cells[master]["class"] == "BLOCK" or master.startswith("fakeram"):
            block_area += area
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|R|L)$", master)
        if not suffix:
            raise MixError(f"{name}: {master} has no threshold suffix")
        counts[suffix.group(1)] += 1
        cell_area += area
    if missing:
        raise MixError(f"{name}: no LEF size for {', '.join(sorted(missing)[:5])}")
    if not design["rows"]:
        raise MixError(f"{name}: {def_path} has no rows")
    heights = sorted({row[2] for row in design["rows"]})
    height = min(later - earlier for earlier, later in zip(heights, heights[1:])) if len(heights) > 1 else None
    if not height:
        raise MixError(f"{name}: cannot tell the row height")
    # Rows are cut where macros stand, so their sum is the area left to cells
    row_area = sum(row[3] * row[5] * height for row in design["rows"]) / units / units
    left = min(row[1] for row in design["rows"])
    right = max(row[1] + row[3] * row[5] for row in design["rows"])
    core_area = (right - left) * (heights[-1] + height - heights[0]) / units / units
    total = sum(counts.values())
    if total == 0:
        raise MixError(f"{name}: {def_path} has no standard cells")

    return {
        "level": name,
        "cells": total,
        "slvt_pct": 100.0 * counts["SL"] / total,
        "lvt_pct": 100.0 * counts["L"] / total,
        "utilization_pct": 100.0 * (cell_area + block_area) / core_area,
        "cell_utilization_pct": 100.0 * cell_area / row_area,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "SPEF", "SDC"), help="a level's final files")
    parser.add_argument("--libs", required=True, help="SS libraries of the cells and macros")
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("NAME", "LEF", "LIB"),
                        help="a hardened block's abstract and SS timing view, for the levels above it")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    failures = 0
    rows = []
    for name, def_path, netlist_path, spef, sdc in args.level:
        print(f"cell_mix: reading {name} from {def_path}, {netlist_path} and {spef}", flush=True)
        try:
            blocks = [block for block in args.block if block[0] != name]
            for path in [def_path, netlist_path, spef, sdc] + [path for block in blocks for path in block[1:]]:
                if not os.path.exists(path):
                    raise MixError(f"{name}: {path} does not exist")
            cells = netlist.read_lef(netlist.platform_lefs(args.flow_home) + [block[1] for block in blocks])
            row = level_figures(name, def_path, cells)
            libs = args.libs.split() + [block[2] for block in blocks]
            row["clocks"] = clock_figures(name, netlist_path, spef, sdc, libs, args, os.path.join(args.out, f"{name}.log"))
            rows.append(row)
        except (MixError, netlist.NetlistError, OSError) as error:
            print(f"cell_mix: FAIL {error}")
            failures += 1

    print(f"cell_mix: {'level':<10} {'cells':>7} {'SLVT %':>7} {'LVT %':>6} {'util %':>7} {'rows used %':>12}")
    for row in rows:
        print(f"cell_mix: {row['level']:<10} {row['cells']:>7} {row['slvt_pct']:>7.1f} {row['lvt_pct']:>6.1f}"
              f" {row['utilization_pct']:>7.1f} {row['cell_utilization_pct']:>12.1f}")
    print(f"cell_mix: {'level':<10} {'clock':<6} {'flops':>6} {'insertion ps':>13} {'earliest ps':>12} {'latest ps':>10} {'skew ps':>8}")
    for row in rows:
        for clock, count, low, high, mean in row["clocks"]:
            print(f"cell_mix: {row['level']:<10} {clock:<6} {count:>6} {mean:>13.1f} {low:>12.1f} {high:>10.1f} {high - low:>8.1f}")
    for row in rows:
        if row["slvt_pct"] > SLVT_LIMIT_PCT:
            print(f"cell_mix: FAIL {row['level']} has {row['slvt_pct']:.1f}% SLVT cells, at most {SLVT_LIMIT_PCT:.0f}%")
            failures += 1
    if failures:
        print(f"cell_mix: FAIL {failures} findings at {len(args.level)} levels")
        return 1
    print(f"cell_mix: PASS SLVT at most {SLVT_LIMIT_PCT:.0f}% of the cells at {len(rows)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
