#!/usr/bin/env python3
"""Floorplan and scan check of a placed mre_slice DEF against the slice plan."""

import argparse
import glob
import os
import re
import sys

# Slice plan: outline, macro places, pin edges and layers, scan chains
OUTLINE_UM = (111.9, 132.0)
MAX_UTILIZATION_PCT = 65.0
ROUTING_LAYERS = ("M2", "M5")
PIN_LAYERS = {"M4", "M2"}
SCAN_CHAINS = 2
ESCAPE_UM = 6.5
COLUMN_GAP_UM = 0.048
OUTER_PORTS = ("ing_", "egr_")
COLUMN_MACROS = ("fakeram7_64x256", "fakeram7_64x28")
TABLE_MACRO = "fakeram_256x128"


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(flow_home):
    sizes = {}
    for path in glob.glob(os.path.join(flow_home, "platforms/asap7/lef/*.lef")):
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": None, "layers": set()}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units:
        design["units"] = int(units.group(1))
    scale = float(design["units"])
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if die:
        design["die"] = tuple(int(value) / scale for value in die.groups())
    components = section(text, "COMPONENTS")
    if components is not None:
        for entry in components.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"][name] = (master, status, int(x) / scale, int(y) / scale, orient)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
                design["components"][name] = (master, "UNPLACED", 0.0, 0.0, "N")
    pins = section(text, "PINS")
    if pins is not None:
        for entry in pins.split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and layer and place:
                design["pins"][name.group(1)] = (layer.group(1), int(place.group(1)) / scale, int(place.group(2)) / scale)
    nets = section(text, "NETS")
    if nets is not None:
        design["nets"] = {}
        for entry in nets.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    specialnets = section(text, "SPECIALNETS") or ""
    design["layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", specialnets))
    return design


def bit_order(names, prefix):
    bits = []
    for name in names:
        match = re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)
        if match:
            bits.append((int(match.group(1)), name))
    return [name for _, name in sorted(bits)]


def check_layers(check, settings, design):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check.result("routing layers", (low, high) == ROUTING_LAYERS,
                 f"flow routes {low} to {high}, plan {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}")
    above = sorted(layer for layer in design["layers"] if int(layer[1:]) > int(ROUTING_LAYERS[1][1:]))
    check.result("supply layers", bool(design["layers"]) and not above,
                 f"grid on {' '.join(sorted(design['layers'])) or 'nothing'}" + (f", above {ROUTING_LAYERS[1]}: {above}" if above else ""))


def check_outline(check, settings, design):
    die = design["die"]
    if die is None:
        check.result("outline", False, "no DIEAREA")
        return None
    size = (die[2] - die[0], die[3] - die[1])
    configured = [float(value) for value in settings.get("DIE_AREA", "").split()]
    check.result("outline", size == OUTLINE_UM and configured[2:] == list(OUTLINE_UM),
                 f"{size[0]:.3f} x {size[1]:.3f} um, flow {configured}, plan {OUTLINE_UM[0]} x {OUTLINE_UM[1]}")
    return die


def check_macros(check, settings, design, sizes):
    core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    macros = {name: entry for name, entry in design["components"].items() if entry[0].startswith("fakeram")}
    found = sorted(entry[0] for entry in macros.values())
    expected = sorted(["fakeram7_64x256", "fakeram7_64x256", "fakeram7_64x28", TABLE_MACRO])
    check.result("macro set", found == expected, f"{len(found)} macros: {' '.join(found) or 'none'}")
    boxes = {}
    for name, (master, status, x, y, orient) in sorted(macros.items()):
        width, height = sizes.get(master, (0.0, 0.0))
        boxes[name] = (x, y, x + width, y + height)
        if master == "fakeram7_64x256":
            good = orient == "FN" and abs(x - core[0]) < 0.01
            where = "column on the outer (west) core edge, pins facing east (FN)"
        elif master == "fakeram7_64x28":
            column_right = core[0] + sizes.get("fakeram7_64x256", (0.0, 0.0))[0]
            good = orient == "FN" and abs(x + width - column_right) < 0.01
            where = f"at the column's foot, pins facing east (FN) on the column's pin edge ({column_right:.3f})"
        else:
            good = orient == "N" and abs(x + width - core[2]) < 0.06 and y + height > 0.5 * (core[1] + core[3])
            where = "upright at the north-east, pins facing west (N)"
        good = good and status in ("FIXED", "FIRM", "COVER")
        check.result(f"macro {name}", good, f"{master} {status} at ({x:.3f}, {y:.3f}) {orient}; plan: {where}")
    payload = sorted((box[1], name) for name, box in boxes.items() if macros[name][0] == "fakeram7_64x256")
    if len(payload) == 2:
        lower, upper = boxes[payload[0][1]], boxes[payload[1][1]]
        gap = upper[1] - lower[3]
        column = abs(gap - COLUMN_GAP_UM) < 0.001 and upper[3] > core[3] - 0.3
        check.result("payload column", column, f"lower top {lower[3]:.3f}, upper bottom {upper[1]:.3f}, upper top {upper[3]:.3f};"
                     f" gap {gap:.3f} um, plan one M4 track ({COLUMN_GAP_UM} um)")
        feet = [box for name, box in boxes.items() if macros[name][0] == "fakeram7_64x28"]
        if feet:
            gap = lower[1] - feet[0][3]
            check.result("column foot", abs(gap - COLUMN_GAP_UM) < 0.001,
                         f"64x28 top {feet[0][3]:.3f}, lower payload bottom {lower[1]:.3f};"
                         f" gap {gap:.3f} um, plan one M4 track ({COLUMN_GAP_UM} um)")
    return macros, boxes


def check_keepouts(check, settings, design, sizes, macros, boxes):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    intruders = []
    cells = 0
    for name, (master, status, x, y, orient) in design["components"].items():
        if master.startswith("fakeram") or master not in sizes:
            continue
        cells += 1
        width, height = sizes[master]
        for macro, box in boxes.items():
            keep = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            if x < keep[2] - 1e-3 and x + width > keep[0] + 1e-3 and y < keep[3] - 1e-3 and y + height > keep[1] + 1e-3:
                intruders.append(f"{name} in {macro}")
    check.result("macro keep-outs", halo_x >= ESCAPE_UM and cells > 0 and not intruders,
                 f"{halo_x} um at the pin edges, {halo_y} um above and below; {len(intruders)} of {cells} cells inside"
                 + (f", first {intruders[0]}" if intruders else ""))


def check_utilization(check, settings, design, sizes):
    core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({entry[0] for entry in design["components"].values() if entry[0] not in sizes})
    area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in design["components"].values() if entry[0] in sizes)
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in design["components"].values()
                     if entry[0].startswith("fakeram"))
    share = 100.0 * area / core_area if core_area else 100.0
    check.result("utilization", not missing and area > macro_area and share <= MAX_UTILIZATION_PCT,
                 f"{share:.1f}% of the core ({area - macro_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros"
                 f" in {core_area:.0f} um2), at most {MAX_UTILIZATION_PCT}%" + (f"; no size for {missing[:3]}" if missing else ""))


def check_pins(check, design, die, boxes, macros):
    pins = design["pins"]
    if not pins:
        check.result("pins", False, "no PINS section")
        return
    west_bottom = min((box[1] for name, box in boxes.items() if macros[name][0] in COLUMN_MACROS), default=0.0)
    east_bottom = min((box[1] for name, box in boxes.items() if macros[name][0] == TABLE_MACRO), default=0.0)
    supplies = {name: entry for name, entry in pins.items() if name in ("VDD", "VSS")}
    check.result("supply pins", sorted(supplies) == ["VDD", "VSS"] and all(entry[0] == ROUTING_LAYERS[1] for entry in supplies.values()),
                 f"{' '.join(f'{name} {entry[0]}' for name, entry in sorted(supplies.items())) or 'none'}, plan on the {ROUTING_LAYERS[1]} straps")
    pins = {name: entry for name, entry in pins.items() if name not in supplies}
    wrong = []
    for name, (layer, x, y) in sorted(pins.items()):
        outer = name.startswith(OUTER_PORTS)
        edge_x, limit = (die[0], west_bottom) if outer else (die[2], east_bottom)
        if layer not in PIN_LAYERS or abs(x - edge_x) > 0.5 or not (die[1] < y < limit):
            wrong.append(f"{name} {layer} ({x:.2f}, {y:.2f})")
    check.result("pin sides and layers", not wrong,
                 f"{len(pins)} pins, ing_/egr_ on the south part of the west edge, the rest on the south part of the east edge,"
                 f" on {'/'.join(sorted(PIN_LAYERS))}; {len(wrong)} misplaced" + (f", first {wrong[0]}" if wrong else ""))
    unordered = []
    for bus in ("ing_beat", "ing_gid", "egr_beat", "xbi_beat", "xbo_beat", "arb_req", "arb_gnt", "csr_addr", "csr_rdata"):
        ys = [pins[name][2] for name in bit_order(pins, bus)]
        if not ys or any(b <= a for a, b in zip(ys, ys[1:])):
            unordered.append(bus)
    check.result("bus bit order", not unordered, "bit 0 to the top bit from south to north" +
                 (f"; out of order or missing: {' '.join(unordered)}" if unordered else ""))


def check_scan(check, design):
    flops = {name: entry[0] for name, entry in design["components"].items()
             if re.match(r"^(DFF|SDF|ASYNC)", entry[0]) and not name.startswith("spare_")}
    spares = {name: entry[0] for name, entry in design["components"].items()
              if re.match(r"^(DFF|SDF|ASYNC)", entry[0]) and name.startswith("spare_")}
    plain = sorted(name for name, master in flops.items() if not master.startswith("SDF"))
    scanned = sorted(name for name, master in spares.items() if master.startswith("SDF"))
    check.result("spare flops", not scanned,
                 f"{len(spares)} spare flops, kept off the chains" if not scanned else
                 f"{len(scanned)} spare flops are scan flops, first {scanned[0]}")
    check.result("scan flops", bool(flops) and not plain,
                 f"{len(flops)} flops, {len(plain)} not scan flops" + (f", first {plain[0]}" if plain else ""))
    nets = design["nets"]
    if nets is None:
        check.result("scan chains", False, "no NETS section")
        return
    loads = {}
    drivers = {}
    for net, terminals in nets.items():
        for instance, pin in terminals:
            loads.setdefault(net, []).append((instance, pin))
            drivers[(instance, pin)] = net
    masters = {name: entry[0] for name, entry in design["components"].items()}

    def next_flop(net, seen):
        found = []
        for instance, pin in loads.get(net, []):
            master = masters.get(instance, "")
            if pin == "SI" and master.startswith("SDF"):
                found.append(instance)
            elif re.match(r"^(BUF|INV|HB)", master) and pin == "A" and (instance, "Y") in drivers and instance not in seen:
                seen.add(instance)
                found += next_flop(drivers[(instance, "Y")], seen)
        return found

    def reaches_port(net, port, seen):
        for instance, pin in loads.get(net, []):
            if instance == "PIN" and pin == port:
                return True
            master = masters.get(instance, "")
            if re.match(r"^(BUF|INV|HB)", master) and pin == "A" and (instance, "Y") in drivers and instance not in seen:
                seen.add(instance)
                if reaches_port(drivers[(instance, "Y")], port, seen):
                    return True
        return False

    port_nets = {pin: net for net, terminals in nets.items() for instance, pin in terminals if instance == "PIN"}
    chained = set()
    lengths = []
    problems = []
    for chain in range(SCAN_CHAINS):
        net = port_nets.get(f"scan_in[{chain}]")
        length = 0
        while net is not None:
            following = next_flop(net, set())
            if len(following) != 1:
                if following or not reaches_port(net, f"scan_out[{chain}]", set()):
                    problems.append(f"chain {chain} breaks after {length} flops ({len(following)} next)")
                break
            flop = following[0]
            if flop in chained:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            net = drivers.get((flop, "QN"))
            if net is not None and reaches_port(net, f"scan_out[{chain}]", set()):
                break
        lengths.append(length)
    extra = [port for port in port_nets if re.fullmatch(r"scan_in\[(\d+)\]", port) and int(port[8:-1]) >= SCAN_CHAINS]
    missed = len(flops) - len(chained)
    check.result("scan chains", not problems and not extra and missed == 0 and bool(flops),
                 f"{SCAN_CHAINS} chains of {lengths} flops, {missed} flops on no chain" +
                 (f"; {'; '.join(problems)}" if problems else "") + (f"; extra ports {extra}" if extra else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of mre_slice")
    parser.add_argument("--config", required=True, help="the slice's flow settings (config.mk)")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.config)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sizes = read_lef_sizes(flow_home)
    if not sizes:
        check.result("libraries", False, f"no LEF under {flow_home}/platforms/asap7/lef")
    design = read_def(args.def_file)
    print(f"check_floorplan: {args.def_file} with {args.config}")

    check_layers(check, settings, design)
    die = check_outline(check, settings, design)
    macros, boxes = check_macros(check, settings, design, sizes)
    check_keepouts(check, settings, design, sizes, macros, boxes)
    check_utilization(check, settings, design, sizes)
    if die is not None:
        check_pins(check, design, die, boxes, macros)
    check_scan(check, design)

    print(f"check_floorplan: {'FAILED, ' + str(check.failures) + ' checks' if check.failures else 'passed'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
