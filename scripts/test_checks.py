#!/usr/bin/env python3
"""Each project check on its good input and on its bad inputs"""

import argparse
import os
import subprocess
import sys
import time

CASES = "tests/cases"

# Bad inputs: a script of tests/cases that writes a faulty copy of a build
# product, or a file kept there, and the text of the FAIL line that the check
# must print
BAD = [
    ("scan_shift", "scan enable of one flop tied low",
     f"{CASES}/scan_shift/tie_scan_enable.py build/mre_slice/final/mre_slice.v {{work}}/se_low.v",
     "check-scan-slice CHECK_SLICE_NETLIST={work}/se_low.v SCAN_SLICE_WORK={work}/se_low",
     "scan_shift: chain"),
    ("scan_shift", "one scan input tied low",
     f"{CASES}/scan_shift/cut_chain.py build/mre_slice/final/mre_slice.v {{work}}/si_low.v",
     "check-scan-slice CHECK_SLICE_NETLIST={work}/si_low.v SCAN_SLICE_WORK={work}/si_low",
     "scan_chains: FAIL"),
    ("reset_x", "egr_valid register fed from an undriven net",
     f"{CASES}/reset_x/unreset_output.py build/mre_slice/final/mre_slice.v {{work}}/unreset.v",
     "check-reset-x-slice CHECK_SLICE_NETLIST={work}/unreset.v RESET_SLICE_WORK={work}/unreset",
     "reset_x: egr_valid FAIL"),
    ("cell_mix", "a third of the slice's cells in SLVT",
     f"{CASES}/cell_mix/slvt_swap.py build/mre_slice/final/mre_slice.def {{work}}/slvt.def",
     "check-cell-mix CELL_MIX_LEVELS=mre_slice CHECK_SLICE_DEF={work}/slvt.def",
     "cell_mix: FAIL mre_slice has"),
    ("ir_sum", "top and slice over 3% on VDD", None,
     f"check-ir IR_SLICE_REPORTS={CASES}/ir_sum/slice_within.json IR_TOP_REPORT={CASES}/ir_sum/top_over.json IR_LAYOUTS=",
     "ir_sum: VDD"),
    ("ir_sum", "a drop that cannot be read", None,
     f"check-ir IR_SLICE_REPORTS={CASES}/ir_sum/slice_within.json IR_TOP_REPORT={CASES}/ir_sum/top_unreadable.json IR_LAYOUTS=",
     "ir_sum: FAIL tests/cases/ir_sum/top_unreadable.json: cannot read"),
    ("ir_sum", "a slice copy whose drop takes the sum over 3% on VDD", None,
     f"check-ir IR_SLICE_REPORTS='{CASES}/ir_sum/slice_within.json {CASES}/ir_sum/slice_copy_high.json' "
     f"IR_TOP_REPORT={CASES}/ir_sum/top_within.json IR_LAYOUTS=",
     "ir_sum: VDD"),
    ("ir_sum", "a slice copy over its own limit", None,
     f"check-ir IR_SLICE_REPORTS='{CASES}/ir_sum/slice_within.json {CASES}/ir_sum/slice_copy_failed.json' "
     f"IR_TOP_REPORT={CASES}/ir_sum/top_within.json IR_LAYOUTS=",
     "ir_sum: FAIL tests/cases/ir_sum/slice_copy_failed.json: drop/VDD"),
    ("ir_sum", "no top report", None,
     f"check-ir IR_SLICE_REPORTS={CASES}/ir_sum/slice_within.json IR_TOP_REPORT={{work}}/none.json IR_LAYOUTS=",
     "ir_sum: FAIL no sign-off report"),
    ("bus_plan", "a plan with a station and two cycles on arb_req", None,
     f"check-bus-plan BUS_PLAN={CASES}/bus_plan/wrong_latency.rst",
     "bus_plan: FAIL arb_req: latency"),
    ("latency", "one more register between the crossbar and u_slice2",
     f"{CASES}/latency/add_station.py {{top}} {{work}}/station.v",
     "check-latency LATENCY_TOP_NETLIST={work}/station.v LATENCY_WORK={work}/station",
     "copy to egress 2"),
    ("latency", "four more registers between the crossbar and u_slice2",
     f"{CASES}/latency/add_station.py {{top}} {{work}}/stations.v --depth 4",
     "check-latency LATENCY_TOP_NETLIST={work}/stations.v LATENCY_WORK={work}/stations",
     "over the limit"),
    ("flat_timing", "the slice's parasitics ten times over",
     f"{CASES}/flat_timing/scale_spef.py build/mre_slice/final/mre_slice.spef {{work}}/slow.spef",
     "check-flat-timing-slice CHECK_SLICE_SPEF={work}/slow.spef FLAT_SLICE_WORK={work}/slow"
     " FLAT_SLICE_MODES='--mode func constraints/mre_slice_func.sdc'",
     "flat_timing: func   setup SS"),
    ("coupled_timing", "a bus plan that names a pin the slice lacks",
     None, f"check-coupled-timing COUPLED_PLAN={CASES}/coupled_timing/unknown_pin.rst COUPLED_WORK={{work}}/plan",
     "coupled_timing: FAIL bus xbi_data has no slice pin"),
    ("coupled_timing", "the slice's parasitics three times over",
     f"{CASES}/flat_timing/scale_spef.py build/mre_slice/final/mre_slice.spef {{work}}/triple.spef --factor 3",
     "check-coupled-timing CHECK_SLICE_SPEF={work}/triple.spef COUPLED_WORK={work}/triple",
     "setup_ss  block_internal"),
    ("pin_order", "ing2_beat[5] and ing2_beat[6] on each other's location",
     f"{CASES}/pin_order/swap_bits.py build/mre_top/final/mre_top.def {{work}}/swapped.def",
     "check-pin-order CHECK_TOP_DEF={work}/swapped.def",
     "pin_order: FAIL 2 pins differ from doc/pin_order.csv: ing2_beat[5], ing2_beat[6]"),
    ("liberty", "the slice's FF view compared as its SS view", None,
     "check-liberty LIBERTY_LEVELS=mre_slice LIBERTY_CORNERS=SS LIBERTY_VIEW_mre_slice_SS=build/handoff/mre_slice_FF.lib"
     " LIBERTY_WORK={work}/wrong_corner",
     "check_liberty: FAIL mre_slice SS"),
    ("liberty", "the slice's parasitics three times over",
     f"{CASES}/flat_timing/scale_spef.py build/mre_slice/final/mre_slice.spef {{work}}/triple.spef --factor 3",
     "check-liberty LIBERTY_LEVELS=mre_slice LIBERTY_CORNERS=SS LIBERTY_SPEF_mre_slice={work}/triple.spef"
     " LIBERTY_WORK={work}/triple",
     "check_liberty: FAIL mre_slice SS"),
]

# Good inputs: the build's own files, and where a level is still missing,
# inputs of the same form that must pass
GOOD = [
    ("scan_shift", "slice netlist", "check-scan-slice"),
    ("scan_shift", "top netlist with its slices", "check-scan-top"),
    ("reset_x", "slice netlist", "check-reset-x-slice"),
    ("reset_x", "top netlist with its slices", "check-reset-x-top"),
    ("cell_mix", "slice and top layouts", "check-cell-mix"),
    ("ir_sum", "reports within 3% together",
     f"check-ir IR_SLICE_REPORTS={CASES}/ir_sum/slice_within.json IR_TOP_REPORT={CASES}/ir_sum/top_within.json IR_LAYOUTS="),
    ("ir_sum", "the sign-off reports of both levels", "check-ir"),
    ("bus_plan", "the bus plan and the top", "check-bus-plan"),
    ("latency", "top netlist with its slices", "check-latency"),
    ("flat_timing", "slice alone, against its own figures", "check-flat-timing-slice"),
    ("flat_timing", "top with its slices", "check-flat-timing"),
    ("coupled_timing", "top with its slices", "check-coupled-timing"),
    ("pin_order", "the pin order tables and the routed top", "check-pin-order"),
    ("liberty", "both levels' views at SS, TT and FF", "check-liberty"),
]


def run(command, log):
    start = time.time()
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
    return status, open(log).read(), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--make", default="make --no-print-directory")
    parser.add_argument("--work", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--top", default="build/mre_top/final/mre_top.v",
                        help="top netlist that the latency case copies, or the synthesized one while it is missing")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    top = args.top if os.path.exists(args.top) else "build/mre_top/synth/mre_top.v"
    passed = 0
    misses = []
    for number, (check, label, command) in enumerate(GOOD):
        log = os.path.join(args.work, f"good_{number}_{check}.log")
        status, text, seconds = run(f"{args.make} {command}", log)
        verdicts = [line for line in text.splitlines() if " PASS" in line or " FAIL" in line]
        if status == 0:
            passed += 1
            print(f"test_checks: pass {check} on {label} ({seconds:.0f} s)", flush=True)
        else:
            misses.append(f"{check} on {label}")
            print(f"test_checks: FAIL {check} on {label} ({seconds:.0f} s), see {log}:", flush=True)
            for line in verdicts[:6]:
                print(f"    {line}", flush=True)

    for number, (check, label, writer, command, expected) in enumerate(BAD):
        work = os.path.join(args.work, check)
        os.makedirs(work, exist_ok=True)
        log = os.path.join(args.work, f"bad_{number}_{check}.log")
        if writer:
            made = subprocess.run(f"{args.python} {writer.format(work=work, top=top)}", shell=True,
                                  capture_output=True, text=True)
            if made.returncode != 0:
                misses.append(f"{check} on {label}")
                print(f"test_checks: FAIL {check}: the bad input '{label}' was not written: {made.stdout}{made.stderr}", flush=True)
                continue
            print(f"test_checks: {made.stdout.strip()}", flush=True)
        status, text, seconds = run(f"{args.make} {command.format(work=work)}", log)
        line = next((line for line in text.splitlines() if expected in line and "FAIL" in line), None)
        if status != 0 and line:
            passed += 1
            print(f"test_checks: pass {check} fails on {label} ({seconds:.0f} s): {line.strip()}", flush=True)
        else:
            misses.append(f"{check} on {label}")
            outcome = "passes" if status == 0 else f"fails without '{expected}'"
            print(f"test_checks: FAIL {check} {outcome} on {label} ({seconds:.0f} s), see {log}", flush=True)

    if misses:
        print("test_checks: misses: " + "; ".join(misses), flush=True)
    print(f"{passed} passed, {len(misses)} failed", flush=True)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
