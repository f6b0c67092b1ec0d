#!/usr/bin/env python3
"""Slice input hold budgets from the top's earliest arrivals"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

BEGIN = "# Hold budgets of the inner edge, written by scripts/slice_hold_budget.py"
END = "# End of the hold budgets"

# Ports whose top budget is 0 and whose wire to the top's port is short
KEPT_AT_ZERO = re.compile(r"^(ing_|egr_|scan_en$)")


def bit_sort_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return (match.group(1), int(match.group(2) or -1))


def read_arrivals(path, copies):
    earliest = defaultdict(list)
    seen = set()
    with open(path) as handle:
        for row in csv.DictReader(handle):
            seen.add(row["instance"])
            if not row["budget_ps"]:
                earliest[row["port"]].append(None)
                continue
            earliest[row["port"]].append(float(row["budget_ps"]))
    if len(seen) != copies:
        raise SystemExit(f"slice_hold_budget: FAIL {path} holds {len(seen)} slices, not {copies}")
    return earliest


def budgets(earliest, margin, copies):
    result = {}
    for port, values in earliest.items():
        if KEPT_AT_ZERO.match(port):
            continue
        if None in values or len(values) != copies:
            raise SystemExit(f"slice_hold_budget: FAIL {port} has no arrival in every slice")
        value = math.floor(min(values) - margin)
        if value >= 1:
            result[port] = value
    return result


def block(result, margin, source, copies):
    count = "eight" if copies == 8 else str(copies)
    lines = [BEGIN, f"# from {source}: the earliest arrival at each input over the {count} slices at FF,",
             f"# less the slice's mean register clock arrival and a margin of {margin:g} ps.", "# Do not edit by hand."]
    for port in sorted(result, key=bit_sort_key):
        lines.append(f"set_input_delay {{*}}$outside -min {result[port]} [get_ports {{{port}}}]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def write_into(path, text):
    content = open(path).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if pattern.search(content):
        content = pattern.sub(lambda _: text, content)
    else:
        content = content.rstrip("\n") + "\n\n" + text
    open(path, "w").write(content)


def committed(path):
    content = open(path).read()
    match = re.search(re.escape(BEGIN) + r"(.*?)" + re.escape(END), content, re.S)
    if not match:
        raise SystemExit(f"slice_hold_budget: FAIL {path} holds no budget block")
    found = {}
    for value, port in re.findall(r"-min (\d+) \[get_ports \{([^}]+)\}\]", match.group(1)):
        found[port] = int(value)
    return found


def check(earliest, margin, copies, path):
    """Each committed budget against the earliest arrival less the margin: a
    budget above it would let the slice's hold repair stop short"""
    given = committed(path)
    fresh = budgets(earliest, margin, copies)
    late = []
    for port, value in sorted(given.items(), key=lambda item: bit_sort_key(item[0])):
        if port not in earliest:
            late.append(f"{port} has no arrival")
        elif value > fresh.get(port, 0):
            late.append(f"{port} budget {value} ps, earliest arrival less the margin now {fresh.get(port, 0)} ps")
    spare = [fresh[port] - given.get(port, 0) for port in fresh]
    print(f"slice_hold_budget: {len(given)} committed budgets of {path}; the new arrivals less {margin:g} ps "
          f"give {len(fresh)} budgets, {min(spare)} to {max(spare)} ps above the committed ones")
    for line in late[:20]:
        print(f"slice_hold_budget: FAIL {line}")
    if late:
        print(f"slice_hold_budget: FAIL {len(late)} committed budgets exceed the new arrivals")
        return 1
    print("slice_hold_budget: PASS every committed budget is at or below the new arrival less the margin")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="CSV of scripts/slice_hold_budget.tcl")
    parser.add_argument("--margin", type=float, default=10.0, help="ps taken off every arrival")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--source", default="the flat arrivals", help="run that gave the arrivals, for the comment")
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints that take the block")
    parser.add_argument("--check", action="store_true", help="compare the committed budgets with the arrivals, write nothing")
    args = parser.parse_args()

    earliest = read_arrivals(args.arrivals, args.copies)
    if args.check:
        return max(check(earliest, args.margin, args.copies, path) for path in args.sdc)
    result = budgets(earliest, args.margin, args.copies)
    if not result:
        raise SystemExit("slice_hold_budget: FAIL no input keeps a budget above 0 ps")
    text = block(result, args.margin, args.source, args.copies)
    for path in args.sdc:
        write_into(path, text)
        print(f"slice_hold_budget: {len(result)} inputs with a hold budget written into {path}")
    groups = defaultdict(list)
    for port, value in result.items():
        groups[bit_sort_key(port)[0]].append(value)
    for group, values in sorted(groups.items()):
        print(f"slice_hold_budget: {group:<12} {len(values):4d} bits, {min(values)} to {max(values)} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
