#!/usr/bin/env python3
"""Port budget table and manifest of the hand-off folder"""

import argparse
import csv
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tomllib

# What each file of the folder is
CONTENTS = [
    ("mre_top.gds", "GDS of mre_top with the eight mre_slice copies merged"),
    ("mre_top.lef", "abstract of mre_top: pins as routed, M1 to M7 blocked where used, M8 blocked whole, a VDD or VSS port on M9 at each bump"),
    ("mre_slice.lef", "abstract of mre_slice: pins as routed, M1 to M5 blocked"),
    ("mre_*_SS.lib", "timing view at SS, written in a session with that corner alone"),
    ("mre_*_TT.lib", "timing view at TT, written in a session with that corner alone"),
    ("mre_*_FF.lib", "timing view at FF, written in a session with that corner alone"),
    ("mre_*.v", "final netlist"),
    ("mre_*.spef", "parasitics of the final layout; ASAP7 has one extraction rule set, so this one SPEF serves"
                   " every corner"),
    ("mre_*_func.sdc", "functional constraints, resolved on the final netlist (times in ps, loads in fF)"),
    ("mre_*_shift.sdc", "scan shift constraints, resolved on the final netlist (times in ps, loads in fF)"),
    ("mre_slice_budgets.csv", "port budgets of mre_slice, from its sign-off configuration"),
    ("mre_*_spares.csv", "spare map: each spare cell's name, cell, kind, cluster, place and state, from the routed DEF"),
    ("bus_plan.rst", "bus plan between the slices and the spine"),
    ("pin_order.rst", "pin order tables"),
    ("pin_order.csv", "pin order tables"),
]


def period_ns(sdc, clock):
    match = re.search(rf"create_clock\s+-name\s+{clock}\s+-period\s+([\d.]+)", open(sdc).read())
    if not match:
        raise SystemExit(f"handoff_files: FAIL no period of {clock} in {sdc}")
    return float(match.group(1)) / 1000.0


def budgets(args):
    configuration = tomllib.load(open(args.toml, "rb"))
    modes = [mode["name"] for mode in configuration.get("mode", [])]
    entries = configuration.get("timing", {}).get("port", [])
    if not modes or not entries:
        print(f"handoff_files: FAIL {args.toml} has no modes or no [[timing.port]] entries")
        return 1
    periods = {}
    for mode in configuration["mode"]:
        periods[mode["name"]] = period_ns(mode["sdc"][0], args.clock)

    # One row per entry and mode; a percentage counts of the mode's period
    rows = []
    for mode in modes:
        for entry in entries:
            if mode not in entry.get("modes", modes):
                continue
            row = {"ports": " ".join(entry["name"]) if entry["name"] != ["*"] else "every other port", "mode": mode}
            for side in ("input", "output"):
                if f"{side}_ns" in entry:
                    low, high = entry[f"{side}_ns"]
                elif f"{side}_pct" in entry:
                    low, high = (value / 100.0 * periods[mode] for value in entry[f"{side}_pct"])
                else:
                    low = high = None
                row[f"{side}_min_ns"] = "" if low is None else f"{low:.3f}"
                row[f"{side}_max_ns"] = "" if high is None else f"{high:.3f}"
            row["driver"] = entry.get("driver", "")
            row["load_ff"] = entry.get("load_ff", "")
            rows.append(row)

    # Drivers and loads are given once, on the entry for every port
    common = next((entry for entry in entries if entry["name"] == ["*"]), {})
    for row in rows:
        row["driver"] = row["driver"] or common.get("driver", "")
        row["load_ff"] = row["load_ff"] or common.get("load_ff", "")
    with open(args.out, "w", newline="") as output:
        writer = csv.DictWriter(output, ["ports", "mode", "input_min_ns", "input_max_ns", "output_min_ns",
                                         "output_max_ns", "driver", "load_ff"])
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff_files: {len(rows)} budget rows of {len(modes)} modes in {args.out}, "
          f"counted from the mean clock arrival at the slice's registers")
    return 0


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise SystemExit(f"handoff_files: FAIL no git commit: {head.stderr.strip()}")
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + ("-dirty" if changes else "")


def manifest(args):
    missing = [name for name in args.files if not os.path.exists(os.path.join(args.dir, name))]
    for name in missing:
        print(f"handoff_files: FAIL {os.path.join(args.dir, name)} is missing")
    present = sorted(set(os.listdir(args.dir)) - set(args.files) - {os.path.basename(args.out)})
    for name in present:
        print(f"handoff_files: FAIL {os.path.join(args.dir, name)} is not a hand-off file")
    if missing or present:
        return 1

    lines = [f"# Ashford-MRE hand-off, run {args.run}, commit {commit()}",
             "# Written by scripts/handoff_files.py (make handoff)",
             "# ASAP7 has one extraction rule set, so each level has one SPEF, which serves SS, TT and FF",
             "#",
             "# bytes  sha256  file  contents"]
    for name in args.files:
        path = os.path.join(args.dir, name)
        digest = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
        contents = next((text for pattern, text in CONTENTS if fnmatch.fnmatch(name, pattern)), None)
        if contents is None:
            print(f"handoff_files: FAIL no description of {name}")
            return 1
        lines.append(f"{os.path.getsize(path)}  {digest.hexdigest()}  {name}  {contents}")
    with open(args.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"handoff_files: {len(args.files)} files in {args.out}, run {args.run}, commit {commit()}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("budgets", help="the slice's port budgets as a table")
    table.add_argument("--toml", required=True)
    table.add_argument("--clock", default="clk")
    table.add_argument("--out", required=True)
    listing = commands.add_parser("manifest", help="size, checksum and contents of every file")
    listing.add_argument("--dir", required=True)
    listing.add_argument("--run", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("files", nargs="+")
    args = parser.parse_args()
    return budgets(args) if args.command == "budgets" else manifest(args)


if __name__ == "__main__":
    sys.exit(main())
