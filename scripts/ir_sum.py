#!/usr/bin/env python3
"""Static IR drop of the top and the slice added per rail"""

import argparse
import hashlib
import json
import re
import sys

LIMIT_PCT = 3.0
ITEM = re.compile(r"^\s*(-?[\d.]+)\s*%")


class DropError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def rail_drops(path, layout):
    """Drop per rail from the ir check of a sign-off report, in percent of the supply"""
    try:
        report = json.load(open(path))
    except FileNotFoundError:
        raise DropError(f"no sign-off report {path}")
    except json.JSONDecodeError as error:
        raise DropError(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise DropError(f"{path} has no ir items")
    drops = {}
    missed = []
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise DropError(f"{path}: cannot read '{name}': '{item.get('text', '')}'")
        drops[name[len("drop/"):]] = float(match.group(1))
        if item.get("status") != "pass":
            missed.append(f"{name} is '{item.get('status')}' at its own level: {item.get('text', '')}")
    if not drops:
        raise DropError(f"{path} has no drop/ item under ir")
    stale = None
    if layout is not None:
        recorded = report.get("inputs", {}).get(layout)
        if recorded is None:
            stale = f"{path} does not list {layout} among its inputs"
        elif recorded != digest(layout):
            stale = f"{path} was made from another {layout} than the one in the build"
    return drops, stale, missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, action="append",
                        help="a slice report.json: the slice's own run, then one run per copy fed as it sits in the top")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--slice-layout", help="the slice DEF every slice report must have been made from")
    parser.add_argument("--top-layout", help="the top DEF the report must have been made from")
    args = parser.parse_args()

    reports = [("mre_slice", path, args.slice_layout) for path in args.slice] + [("mre_top", args.top, args.top_layout)]
    slices = []
    top = None
    failures = 0
    unread = 0
    for name, path, layout in reports:
        print(f"ir_sum: reading {name} from {path}")
        try:
            drops, stale, missed = rail_drops(path, layout)
        except (DropError, OSError) as error:
            print(f"ir_sum: FAIL {error}")
            failures += 1
            unread += 1
            continue
        print(f"ir_sum: {name} drops " + ", ".join(f"{rail} {drop:.2f}%" for rail, drop in sorted(drops.items())))
        if stale:
            print(f"ir_sum: FAIL {stale}")
            failures += 1
        for line in missed:
            print(f"ir_sum: FAIL {path}: {line}")
            failures += 1
        if name == "mre_top":
            top = drops
        else:
            slices.append((path, drops))
    if unread:
        print(f"ir_sum: FAIL {unread} of {len(reports)} reports cannot be read")
        return 1

    # The worst slice report of each rail is added to the top's drop
    rails = sorted(set(top).union(*(set(drops) for path, drops in slices)))
    print(f"ir_sum: {'rail':<6} {'top %':>7} {'slice %':>8} {'sum %':>7} {'limit %':>8}  worst slice report")
    for rail in rails:
        pieces = [(drops[rail], path) for path, drops in slices if rail in drops]
        if rail not in top or len(pieces) < len(slices):
            print(f"ir_sum: FAIL rail {rail} is missing from some reports")
            failures += 1
            continue
        piece, where = max(pieces)
        total = top[rail] + piece
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failures += verdict != "pass"
        print(f"ir_sum: {rail:<6} {top[rail]:>7.2f} {piece:>8.2f} {total:>7.2f} {LIMIT_PCT:>8.2f}  {verdict} {where}")
    if failures:
        print(f"ir_sum: FAIL {failures} findings: rails over {LIMIT_PCT}%, drops that failed their level's own limit, "
              "rails missing from a report, or stale reports")
        return 1
    print(f"ir_sum: PASS every rail within {LIMIT_PCT}% of the supply, top and the worst of {len(slices)} slice reports together")
    return 0


if __name__ == "__main__":
    sys.exit(main())
