#!/usr/bin/env python3
"""Coupled timing of every bus and path class"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bus_plan  # noqa: E402

# Checks of each corner: label, check, corner
CHECKS = (("setup_ss", "max", "ss"), ("hold_ss", "min", "ss"), ("hold_ff", "min", "ff"))
PORT_CLASSES = (
    ("port_ingress", "input", "ing*_beat[*] ing*_gid[*] ing*_valid"),
    ("port_ingress_credit", "output", "ing*_credit"),
    ("port_egress", "output", "egr*_beat[*] egr*_valid"),
    ("port_egress_credit", "input", "egr*_credit"),
    ("port_unicast_in", "input", "uc_hold[*]"),
    ("port_unicast_out", "output", "uc_sof"),
    ("port_apb_in", "input", "psel penable pwrite paddr[*] pwdata[*]"),
    ("port_apb_out", "output", "prdata[*] pready pslverr"),
    ("port_reset_in", "input", "rst_n presetn"),
    ("port_reset_out", "output", "core_rst_n"),
    ("port_scan_in", "input", "scan_in[*] scan_en test_mode"),
    ("port_scan_out", "output", "scan_out[*]"),
)


class CoupledError(Exception):
    pass


def slice_ports(path, module):
    """Port names of a module in a netlist, with their bit ranges"""
    text = open(path).read()
    start = text.find(f"module {module}")
    if start < 0:
        raise CoupledError(f"no module {module} in {path}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, bool(width))
    if not ports:
        raise CoupledError(f"no ports read for {module} in {path}")
    return ports


def write_classes(args, path):
    """Classes: each bus of the bus plan, the blocks' own paths, the spine's, and the ports by interface"""
    buses = bus_plan.read_plan(args.plan)
    ports = slice_ports(args.child_netlist, args.child_module)
    pins = {name: {"direction": direction} for name, (direction, _) in ports.items()
            if not any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in bus_plan.NOT_BUSES)}
    members = bus_plan.assign_pins(buses, pins)
    lines = []
    for bus in buses:
        names = members.get(bus["name"], [])
        if not names:
            raise CoupledError(f"bus {bus['name']} has no slice pin")
        label = "bus_" + re.sub(r"\W+", "_", bus["patterns"][0]).strip("_")
        patterns = " ".join("u_slice*/" + name + ("[*]" if ports[name][1] else "") for name in names)
        lines.append(f"{label} bus {patterns}")
    if members.get(None):
        raise CoupledError(f"slice pins in no bus: {' '.join(members[None])}")
    lines.append("block_internal block -")
    lines.append("spine_internal spine -")
    lines += [f"{name} {kind} {patterns}" for name, kind, patterns in PORT_CLASSES]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return [line.split()[0] for line in lines]


def start_session(args, mode, sdc, corner, classes_path, cpus):
    tag = f"{mode}.{corner}"
    log = os.path.join(args.out, f"{tag}.log")
    environment = dict(os.environ)
    environment.update({
        "COUPLED_WORK": args.out, "COUPLED_TAG": tag, "COUPLED_CORNER": corner, "COUPLED_PATHS": str(args.paths),
        "COUPLED_LIBS": args.ss_libs if corner == "ss" else args.ff_libs, "COUPLED_NETLISTS": " ".join(args.netlist),
        "COUPLED_TOP": args.top, "COUPLED_TOP_SPEF": args.top_spef, "COUPLED_CHILD_SPEF": args.child_spef,
        "COUPLED_CHILDREN": " ".join(args.children), "COUPLED_SDC": sdc, "COUPLED_MODEL": args.model,
        "COUPLED_CLASSES": classes_path})
    for old in glob.glob(os.path.join(args.out, f"{tag}.*.json")):
        os.remove(old)
    print(f"coupled_timing: {mode} mode at {corner.upper()}, log in {log}", flush=True)
    command = (["taskset", "-c", cpus] if cpus else []) + args.timer.split() + ["-exit", args.script]
    process = subprocess.Popen(command, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT)
    return {"tag": tag, "process": process, "log": log, "start": time.time()}


def finish_session(session):
    status = session["process"].wait()
    text = open(session["log"]).read()
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
    print(f"coupled_timing: {session['tag']} took {time.time() - session['start']:.0f} s", flush=True)
    if status != 0 or errors or f"coupled_timing: {session['tag']} done" not in text:
        raise CoupledError(f"{session['tag']}: the timer stopped ({errors[0] if errors else f'exit {status}'}),"
                           f" see {session['log']}")


def read_checks(path):
    if not os.path.exists(path):
        raise CoupledError(f"no report {path}")
    text = open(path).read().strip()
    if not text:
        raise CoupledError(f"empty report {path}")
    return json.loads(text)["checks"]


def data_stages(check):
    """Arrival at each pin of a path's data part, in ps"""
    return [(point["pin"], point.get("net") or point["pin"], point["arrival"] * 1e12) for point in check["source_path"]]


def stage_losses(coupled, quiet, side):
    """Slack lost at each driven net: the change of the driver's arc and the wire behind it"""
    before = {pin: arrival for pin, _, arrival in data_stages(quiet)}
    losses = {}
    stages = data_stages(coupled)
    for index in range(1, len(stages)):
        pin, net, arrival = stages[index]
        previous_pin, _, previous_arrival = stages[index - 1]
        if pin not in before or previous_pin not in before:
            continue
        change = (arrival - previous_arrival) - (before[pin] - before[previous_pin])
        loss = change if side == "max" else -change
        losses[net] = losses.get(net, 0.0) + loss
    return losses


def judge_class(args, tag, name, check):
    """Worst slack quiet and coupled, the worst coupled path and the nets that lose most"""
    quiet = read_checks(os.path.join(args.out, f"{tag}.quiet.{name}.{check}.json"))
    coupled = read_checks(os.path.join(args.out, f"{tag}.coupled.{name}.{check}.json"))
    if not quiet and not coupled:
        return None
    if not quiet or not coupled:
        raise CoupledError(f"{tag} {name} {check}: paths in one state only")
    worst_quiet = min(quiet, key=lambda path: path["slack"])
    worst_coupled = min(coupled, key=lambda path: path["slack"])
    along = json.load(open(os.path.join(args.out, f"{tag}.along.{name}.{check}.json")))["paths"]
    nets = {}
    unmatched = 0
    for path in coupled:
        match = [entry for entry in along
                 if entry["startpoint"] == path["startpoint"] and entry["endpoint"] == path["endpoint"]]
        if not match:
            raise CoupledError(f"{tag} {name} {check}: no quiet timing along {path['endpoint']}")
        if not match[0]["report"]["checks"]:
            unmatched += 1
            continue
        for net, loss in stage_losses(path, match[0]["report"]["checks"][0], check).items():
            if loss > nets.get(net, (0.0, ""))[0]:
                nets[net] = (loss, path["endpoint"])
    losers = sorted(nets.items(), key=lambda item: -item[1][0])[:args.nets]
    return {"quiet": worst_quiet["slack"] * 1e12, "coupled": worst_coupled["slack"] * 1e12,
            "start": worst_coupled["startpoint"], "end": worst_coupled["endpoint"],
            "path": [(pin, round(arrival, 1)) for pin, _, arrival in data_stages(worst_coupled)],
            "losers": [(net, round(loss, 1), end) for net, (loss, end) in losers],
            "compared": len(coupled) - unmatched, "paths": len(coupled)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, blocks first")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--child-spef", required=True)
    parser.add_argument("--child-netlist", required=True)
    parser.add_argument("--child-module", default="mre_slice")
    parser.add_argument("--children", nargs="+", required=True)
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--plan", required=True, help="the bus plan")
    parser.add_argument("--ss-libs", required=True)
    parser.add_argument("--ff-libs", required=True)
    parser.add_argument("--timer", required=True, help="timer command line, which reads the model's hook")
    parser.add_argument("--model", required=True, help="hook that defines crosstalk_model on|off")
    parser.add_argument("--cpus", nargs="*", default=[], help="a CPU list for each session")
    parser.add_argument("--paths", type=int, default=10, help="worst paths of each class that are compared")
    parser.add_argument("--nets", type=int, default=5, help="nets listed for each class")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "coupled_timing.tcl"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    inputs = args.netlist + [args.top_spef, args.child_spef, args.child_netlist, args.plan, args.model] + \
        [sdc for _, sdc in args.mode]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"coupled_timing: FAIL cannot run, missing {', '.join(missing)}")
        return 1
    try:
        classes_path = os.path.join(args.out, "classes.txt")
        classes = write_classes(args, classes_path)
        print(f"coupled_timing: {len(classes)} classes in {classes_path}", flush=True)

        # Start every mode and corner at once, one timer session each
        sessions = []
        for mode, sdc in args.mode:
            for corner in ("ss", "ff"):
                cpus = args.cpus[len(sessions) % len(args.cpus)] if args.cpus else None
                sessions.append(start_session(args, mode, sdc, corner, classes_path, cpus))
        errors = []
        for session in sessions:
            try:
                finish_session(session)
            except CoupledError as error:
                errors.append(str(error))
        if errors:
            raise CoupledError("; ".join(errors))

        # Worst slack of every class without and with the model
        results = {}
        for mode, _ in args.mode:
            for label, check, corner in CHECKS:
                for name in classes:
                    found = judge_class(args, f"{mode}.{corner}", name, check)
                    if found is not None:
                        results[(mode, label, name)] = found
    except (CoupledError, KeyError, ValueError) as error:
        print(f"coupled_timing: FAIL {error}")
        return 1

    with open(os.path.join(args.out, "results.json"), "w") as out:
        json.dump([{"mode": mode, "check": label, "class": name, **found}
                   for (mode, label, name), found in sorted(results.items())], out, indent=1)
    # Table of every class, with the nets that lose most along its worst paths
    with open(os.path.join(args.out, "results.csv"), "w") as out:
        out.write("mode,check,class,quiet_ps,coupled_ps,change_ps,worst_coupled_end,nets_losing_most_ps\n")
        for (mode, label, name), found in sorted(results.items()):
            nets = " ".join(f"{net}:{loss}" for net, loss, _ in found["losers"])
            out.write(f"{mode},{label},{name},{found['quiet']:.1f},{found['coupled']:.1f},"
                      f"{found['coupled'] - found['quiet']:.1f},{found['end']},{nets}\n")
    # Top nets that lose most, for the picture: buses, the spine and the ports
    groups = {"bus": 0, "spine": 1, "port": 2}
    marked = {}
    for (mode, label, name), found in results.items():
        group = groups.get(name.split("_")[0])
        for net, loss, _ in found["losers"]:
            if group is not None and not re.match(r"u_slice\d+/", net) and loss > marked.get(net, (0, 0))[1]:
                marked[net] = (group, loss)
    with open(os.path.join(args.out, "picture_nets.txt"), "w") as out:
        for net, (group, loss) in sorted(marked.items(), key=lambda item: -item[1][1]):
            out.write(f"{group} {net} {loss:.1f}\n")
    # Every net that loses most in some class, for their coupled share and runs
    with open(os.path.join(args.out, "loser_nets.txt"), "w") as out:
        for net in sorted({net for found in results.values() for net, _, _ in found["losers"]}):
            out.write(f"{net}\n")

    # Worst coupled path of every class in short: its stages and their delays
    with open(os.path.join(args.out, "worst_paths.txt"), "w") as out:
        for (mode, label, name), found in sorted(results.items()):
            out.write(f"{mode} {label} {name}: {found['start']} -> {found['end']}, quiet {found['quiet']:.1f} ps,"
                      f" coupled {found['coupled']:.1f} ps\n")
            previous = None
            for pin, arrival in found["path"]:
                step = 0.0 if previous is None else arrival - previous
                out.write(f"    {pin:<60} {arrival:>8.1f} {step:>+7.1f}\n")
                previous = arrival
    print(f"coupled_timing: {'mode':<6} {'check':<9} {'class':<22} {'quiet ps':>9} {'coupled ps':>11} {'change':>8}")
    failures = []
    for (mode, label, name), found in sorted(results.items()):
        change = found["coupled"] - found["quiet"]
        verdict = "" if found["coupled"] >= 0 else f"  FAIL at {found['end']}"
        print(f"coupled_timing: {mode:<6} {label:<9} {name:<22} {found['quiet']:>9.1f} {found['coupled']:>11.1f}"
              f" {change:>8.1f}{verdict}")
        if found["coupled"] < 0:
            failures.append((mode, label, name))
    # A class without a timed path, such as the scan inputs in functional
    # mode, is named rather than left out
    for mode, _ in args.mode:
        for label, _, _ in CHECKS:
            for name in classes:
                if (mode, label, name) not in results:
                    print(f"coupled_timing: {mode:<6} {label:<9} {name:<22} no timed path in this mode")
    for mode, _ in args.mode:
        for label, _, _ in CHECKS:
            rows = [found for (row_mode, row_label, _), found in results.items() if (row_mode, row_label) == (mode, label)]
            if not rows:
                print(f"coupled_timing: FAIL {mode} {label}: no path in any class")
                return 1
    if failures:
        print(f"coupled_timing: FAIL {len(failures)} classes below zero slack with coupling")
        return 1
    print(f"coupled_timing: PASS every class meets setup at SS and hold at SS and FF with coupling,"
          f" {len(args.mode)} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
