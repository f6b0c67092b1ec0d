#!/usr/bin/env python3
# Spare cell census of one stage

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import read_def  # noqa: E402

CONTROL_BITS = 32


def read_plan(path):
    with open(path) as handle:
        return {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}


def register_base(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="count the spare cells of a stage and check that each is kept unused")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="the spare plan that placement wrote")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--used", help="file of spares that an ECO connected, one name a line")
    parser.add_argument("--max-distance", type=float, help="um from every control register to a spare of each kind")
    parser.add_argument("--map", help="write the spare map (name, cell, kind, cluster, x, y) here")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    design = read_def(args.def_file)
    components = design["components"]
    units = design["units"]
    used = set()
    if args.used:
        used = {line.split()[0] for line in open(args.used) if line.strip() and not line.startswith("#")}

    pins = defaultdict(dict)
    drivers = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            pins[instance][pin] = net
        for instance, pin in terminals:
            if instance.endswith(tuple(f"_input_tie_{n}" for n in range(16))) and pin == "L":
                drivers[net] = instance

    problems = []
    kinds = Counter()
    places = defaultdict(list)
    for name, row in plan.items():
        if name not in components:
            problems.append(f"{name} removed")
            continue
        master, place = components[name]
        if master != row["master"]:
            problems.append(f"{name} resized from {row['master']} to {master}")
        if place is None:
            problems.append(f"{name} unplaced")
            continue
        kinds[row["kind"]] += 1
        x, y = int(place[1]) / units, int(place[2]) / units
        places[row["kind"]].append((x, y, name))
        if name in used:
            continue
        for pin, net in pins.get(name, {}).items():
            if pin == "CLK":
                continue
            if net not in drivers:
                problems.append(f"{name}/{pin} on {net}, not on a spare tie")

    ties = [name for name in components if re.search(r"^spare_\d+_input_tie_\d+$", name)]
    tied_pins = sum(1 for name in plan for pin, net in pins.get(name, {}).items() if net in drivers)
    kept = len(plan) - sum(1 for problem in problems if problem.endswith("removed"))
    flops_clocked = sum(1 for name, row in plan.items() if row["kind"] == "flop" and "CLK" in pins.get(name, {}))

    worst = {}
    if args.max_distance is not None or args.map:
        bits = Counter(register_base(name) for name, (master, _) in components.items()
                       if re.match(r"^(SDF|DFF)", master) and not name.startswith("spare_"))
        control = [(int(place[1]) / units, int(place[2]) / units, name)
                   for name, (master, place) in components.items()
                   if re.match(r"^(SDF|DFF)", master) and not name.startswith("spare_") and place
                   and bits[register_base(name)] <= CONTROL_BITS]
        for kind, spots in places.items():
            worst[kind] = max((min(math.hypot(x - sx, y - sy) for sx, sy, _ in spots), name) for x, y, name in control)
        farthest = max(worst.values())
        print(f"spare_count: {args.stage}: {len(control)} control registers, each within {farthest[0]:.1f} um of a spare of "
              f"every kind (the farthest: {farthest[1]})")
        if args.max_distance is not None and farthest[0] > args.max_distance:
            problems.append(f"a control register lies {farthest[0]:.1f} um from a spare, over {args.max_distance} um")

    summary = " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    print(f"spare_count: {args.stage}: {kept} of {len(plan)} spares kept ({summary}), {len(ties)} input ties, "
          f"{tied_pins} inputs tied, {flops_clocked} flops clocked, {len(used)} used by an ECO")
    if args.map:
        with open(args.map, "w") as handle:
            handle.write(f"# Spare map of {args.stage}, written by scripts/spare_count.py from {args.def_file}\n")
            handle.write("name,cell,kind,cluster,x_um,y_um,state\n")
            for name, row in sorted(plan.items(), key=lambda item: (int(item[1]["cluster"]), item[0])):
                if name in components and components[name][1]:
                    _, place = components[name]
                    state = "used" if name in used else "free"
                    handle.write(f"{name},{components[name][0]},{row['kind']},{row['cluster']},"
                                 f"{int(place[1]) / units:.3f},{int(place[2]) / units:.3f},{state}\n")
    for problem in problems[:20]:
        print(f"spare_count: FAIL {problem}")
    if problems:
        print(f"spare_count: {args.stage}: FAIL, {len(problems)} problems")
        return 1
    print(f"spare_count: {args.stage}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
