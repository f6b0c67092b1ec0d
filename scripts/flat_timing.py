#!/usr/bin/env python3
"""Flat timing across the levels, against each level's own figures"""

import argparse
import os
import re
import subprocess
import sys
import time

CHECKS = (("setup_ss", "setup", "SS", "max"), ("hold_ss", "hold", "SS", "min"), ("hold_ff", "hold", "FF", "min"))


class FlatError(Exception):
    pass


def level_figure(path, side):
    """Worst slack of a level's own stage timing report (max for setup, min for hold)"""
    if not os.path.exists(path):
        raise FlatError(f"no report {path}")
    match = re.search(rf"^worst slack {side}\s+(-?[\d.]+)", open(path).read(), re.M)
    if not match:
        raise FlatError(f"no 'worst slack {side}' line in {path}")
    return float(match.group(1))


def start_mode(args, mode, sdc, directory):
    """Start one timer session for a mode; its summary and log go to the work folder"""
    summary = os.path.join(directory, f"{mode}.summary")
    log = os.path.join(directory, f"{mode}.log")
    environment = dict(os.environ)
    environment.update({
        "FLAT_TOP": args.top, "FLAT_NETLISTS": " ".join(args.netlist), "FLAT_TOP_SPEF": args.top_spef,
        "FLAT_CHILD_SPEF": args.child_spef or "", "FLAT_CHILDREN": " ".join(args.children), "FLAT_SDC": sdc,
        "FLAT_MODE": mode, "FLAT_SUMMARY": summary, "FLAT_PATHS": os.path.join(directory, f"{mode}_paths.rpt"),
        "FLAT_SS_LIBS": args.ss_libs, "FLAT_FF_LIBS": args.ff_libs})
    if os.path.exists(summary):
        os.remove(summary)
    print(f"flat_timing: {mode} mode, {sdc}, log in {log}", flush=True)
    output = open(log, "w")
    process = subprocess.Popen(args.sta.split() + ["-no_init", "-exit", args.script], env=environment,
                               stdout=output, stderr=subprocess.STDOUT)
    return {"mode": mode, "process": process, "output": output, "log": log, "summary": summary, "start": time.time()}


def finish_mode(run):
    """Wait for a mode's session and read its summary"""
    mode, log, summary = run["mode"], run["log"], run["summary"]
    status = run["process"].wait()
    run["output"].close()
    lines = [line for line in open(log) if line.startswith("flat_timing:")]
    print("".join(lines), end="")
    print(f"flat_timing: {mode} mode took {time.time() - run['start']:.0f} s", flush=True)
    errors = [line.strip() for line in open(log) if re.match(r"^(Error|\[ERROR)", line)]
    if status != 0 or errors or not os.path.exists(summary):
        raise FlatError(f"{mode}: the timer stopped ({errors[0] if errors else f'exit {status}'}), see {log}")
    figures = {}
    clocks = {}
    for line in open(summary):
        fields = line.split()
        if fields[0] == "flat":
            if fields[3] == "none":
                raise FlatError(f"{mode}: no {fields[2]} path")
            figures[fields[2]] = (float(fields[3]), fields[4] if len(fields) > 4 else "-")
        elif fields[0] == "clock":
            clocks[fields[2]] = tuple(float(value) for value in fields[3:6]) + (int(fields[6]),)
    missing = [label for label, _, _, _ in CHECKS if label not in figures]
    if missing:
        raise FlatError(f"{mode}: {', '.join(missing)} missing from {summary}")
    return figures, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, blocks first")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--child-spef", help="the blocks' SPEF, read under each instance")
    parser.add_argument("--children", nargs="*", default=[])
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("NAME", "SDC"))
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("LEVEL", "MODE", "DIRECTORY"),
                        help="a level's own timing reports, timing_MODE_ss.rpt and timing_MODE_ff.rpt")
    parser.add_argument("--ss-libs", required=True)
    parser.add_argument("--ff-libs", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    inputs = list(args.netlist) + [args.top_spef] + ([args.child_spef] if args.children else []) + [sdc for _, sdc in args.mode]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"flat_timing: FAIL cannot run, missing {', '.join(missing)}")
        return 1

    failures = 0
    results = {}
    levels = {}
    # Both modes at once, one timer session each
    runs = [start_mode(args, name, sdc, args.out) for name, sdc in args.mode]
    for run in runs:
        try:
            results[run["mode"]] = finish_mode(run)
        except FlatError as error:
            print(f"flat_timing: FAIL {error}")
            failures += 1
    for level, mode, directory in args.level:
        for label, _, corner, side in CHECKS:
            path = os.path.join(directory, f"timing_{mode}_{corner.lower()}.rpt")
            try:
                levels[(level, mode, label)] = level_figure(path, side)
            except FlatError as error:
                print(f"flat_timing: FAIL {level}: {error}")
                failures += 1

    # Table of worst slacks: flat, and each level on its own
    names = sorted({level for level, _, _ in args.level})
    header = f"flat_timing: {'mode':<6} {'check':<10} {'flat ps':>9}" + "".join(f" {name + ' ps':>14}" for name in names)
    print(header)
    for mode, _ in args.mode:
        for label, kind, corner, _ in CHECKS:
            flat, endpoint = results.get(mode, ({}, {}))[0].get(label, (None, None))
            cells = "".join(f" {levels[(name, mode, label)]:>14.1f}" if (name, mode, label) in levels else f" {'-':>14}"
                            for name in names)
            verdict = "" if flat is None else ("  pass" if flat >= 0 else f"  FAIL at {endpoint}")
            flat_text = f"{flat:>9.1f}" if flat is not None else f"{'-':>9}"
            print(f"flat_timing: {mode:<6} {kind + ' ' + corner:<10} {flat_text}{cells}{verdict}")
            if flat is not None and flat < 0:
                failures += 1
    for mode, (_, clocks) in results.items():
        for group, (low, high, mean, count) in sorted(clocks.items()):
            clock, level = group.split("/")
            print(f"flat_timing: {mode:<6} {clock} at the {level} flops {low:.1f} to {high:.1f} ps, mean {mean:.1f},"
                  f" {count} flops")
            if level == "blocks" and f"{clock}/top" in clocks:
                print(f"flat_timing: {mode:<6} {clock} mean arrival in the blocks less the top's"
                      f" {mean - clocks[f'{clock}/top'][2]:.1f} ps")
    if failures:
        print(f"flat_timing: FAIL {failures} negative slacks or figures that cannot be read")
        return 1
    print(f"flat_timing: PASS setup at SS and hold at SS and FF met flat in {len(args.mode)} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
