#!/usr/bin/env python3
"""Pin order of the top's port interfaces along the die edge"""

import argparse
import csv
import os
import re
import sys
import tempfile
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import documents  # noqa: E402

PORTS = range(8)
INTERFACES = {}
for port in PORTS:
    INTERFACES.update({f"ing{port}_{signal}": f"ing{port}" for signal in ("beat", "gid", "valid", "credit")})
    INTERFACES.update({f"egr{port}_{signal}": f"egr{port}" for signal in ("beat", "valid", "credit")})
INTERFACES.update({name: "unicast" for name in ("uc_hold", "uc_sof")})
APB = ("paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr")
INTERFACES.update({name: "apb" for name in APB})
INTERFACES.update({name: "scan" for name in ("scan_en", "test_mode", "scan_in", "scan_out")})
INTERFACES.update({name: "clock_reset" for name in ("clk", "pclk", "rst_n", "presetn")})
INTERFACES["core_rst_n"] = "core_reset"

# Summary tables of the document
GROUPS = [(f"Port {port}", (f"ing{port}", f"egr{port}")) for port in PORTS] + [
    ("Unicast hold", ("unicast",)),
    ("APB", ("apb",)),
    ("Scan and test", ("scan",)),
    ("Clocks and resets", ("clock_reset",)),
    ("Core reset", ("core_reset",)),
]

EDGES = ("west", "east", "south", "north")
ACROSS = {"west": "north to south", "east": "north to south", "south": "west to east", "north": "west to east"}
COLUMNS = ["interface", "pin", "bit", "direction", "edge", "layer", "x_um", "y_um", "order"]
SUPPLY = ("POWER", "GROUND")
TOLERANCE_UM = 0.001

# Pin shape corners in the pin's own frame, turned by the DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class PinError(Exception):
    pass


def read_pins(path):
    """Units, die area and the PINS statements of a DEF, stopping at END PINS"""
    units = None
    die = None
    count = None
    statements = []
    inside = False
    current = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not inside:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) != 2:
                        raise PinError(f"{path}:{number}: the die area is not a rectangle")
                    (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in points]
                    die = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                elif re.match(r"^PINS\s+\d+\s*;$", text):
                    count = int(text.split()[1])
                    inside = True
                continue
            if text == "END PINS":
                break
            if not text:
                continue
            current.append((number, text))
            if text.endswith(";"):
                statements.append(current)
                current = []
        else:
            raise PinError(f"{path}: no PINS section" if not inside else f"{path}: no END PINS")
    if current:
        raise PinError(f"{path}:{current[0][0]}: a pin statement without its ';'")
    if units is None or die is None:
        raise PinError(f"{path}: no {'UNITS' if units is None else 'DIEAREA'} statement")
    if len(statements) != count:
        raise PinError(f"{path}: PINS {count} but {len(statements)} pin statements")
    if not statements:
        raise PinError(f"{path}: the PINS section is empty")
    return units, die, statements


def parse_pin(statement, path):
    """Name, direction, use, ports and placements of one pin statement"""
    first = statement[0][0]
    text = " ".join(line for _, line in statement).rstrip(";").strip()
    match = re.match(r"^-\s+(\S+)\s*(.*)$", text)
    if not match:
        raise PinError(f"{path}:{first}: cannot read '{statement[0][1]}'")
    pin = {"name": match.group(1).replace("\\", ""), "line": first, "direction": "", "use": "SIGNAL",
           "layers": [], "places": [], "ports": 0, "other": []}
    for clause in re.split(r"\s*\+\s+", " " + match.group(2))[1:]:
        words = clause.split()
        keyword = words[0]
        if keyword in ("NET", "DIRECTION", "USE") and len(words) == 2:
            key = {"NET": "net", "DIRECTION": "direction", "USE": "use"}[keyword]
            pin[key] = words[1].replace("\\", "") if keyword == "NET" else words[1]
        elif keyword == "SPECIAL" and len(words) == 1:
            pass
        elif keyword == "PORT" and len(words) == 1:
            pin["ports"] += 1
        elif keyword == "LAYER":
            layer = re.match(r"^LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)*"
                             r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)$", clause)
            if not layer:
                raise PinError(f"{path}:{first}: pin {pin['name']}: cannot read '+ {clause}'")
            pin["layers"].append((layer.group(1), *[int(value) for value in layer.groups()[1:]]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            place = re.match(r"^\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)$", clause)
            if not place or place.group(3) not in ORIENTATIONS:
                raise PinError(f"{path}:{first}: pin {pin['name']}: cannot read '+ {clause}'")
            pin["places"].append((int(place.group(1)), int(place.group(2)), place.group(3)))
        else:
            pin["other"].append(clause)
    return pin


def locate(pin, die, units, path):
    """Edge, layer and position of a signal pin from its one shape"""
    where = f"{path}:{pin['line']}: pin {pin['name']}"
    if pin["other"]:
        raise PinError(f"{where}: cannot read '+ {pin['other'][0]}'")
    if len(pin["layers"]) != 1 or len(pin["places"]) != 1 or pin["ports"] > 1:
        raise PinError(f"{where}: {len(pin['layers'])} shapes and {len(pin['places'])} placements,"
                       " the tables hold one per pin")
    layer, x1, y1, x2, y2 = pin["layers"][0]
    x, y, orientation = pin["places"][0]
    corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
    left = x + min(cx for cx, _ in corners)
    right = x + max(cx for cx, _ in corners)
    bottom = y + min(cy for _, cy in corners)
    top = y + max(cy for _, cy in corners)
    hits = (left == die[0], right == die[2], bottom == die[1], top == die[3])
    touching = [edge for edge, hit in zip(EDGES, hits) if hit]
    if len(touching) != 1:
        state = "does not touch the die edge" if not touching else f"touches the {' and '.join(touching)} edges"
        raise PinError(f"{where}: its shape {state}")
    along = (-y, x) if touching[0] in ("west", "east") else (x, y)
    return {"edge": touching[0], "layer": layer, "x": x / units, "y": y / units, "along": along}


def pin_table(path):
    """One row per signal pin, with its interface and its order along its edge"""
    print(f"pin_order: reading {path}", flush=True)
    units, die, statements = read_pins(path)
    rows = []
    supplies = 0
    unplaced = []
    for statement in statements:
        pin = parse_pin(statement, path)
        if pin["use"] in SUPPLY:
            supplies += 1
            continue
        bus = re.match(r"^(.+)\[(\d+)\]$", pin["name"])
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        if base not in INTERFACES:
            unplaced.append(pin["name"])
            continue
        row = {"interface": INTERFACES[base], "pin": pin["name"], "base": base, "bit": bit,
               "direction": pin["direction"].lower()}
        row.update(locate(pin, die, units, path))
        rows.append(row)
    if unplaced:
        raise PinError(f"{path}: signal pins that fit no interface: {', '.join(unplaced[:8])}"
                       + (f" and {len(unplaced) - 8} more" if len(unplaced) > 8 else ""))
    if not rows:
        raise PinError(f"{path}: the PINS section has no signal pin")
    missing = sorted(set(INTERFACES.values()) - {row["interface"] for row in rows})
    if missing:
        raise PinError(f"{path}: no pin of the interfaces {', '.join(missing)}")
    names = [row["pin"] for row in rows]
    if len(set(names)) != len(names):
        raise PinError(f"{path}: a pin is listed twice")

    # Number the pins of each edge
    for edge in EDGES:
        ordered = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row["along"], row["layer"], row["pin"]))
        for order, row in enumerate(ordered, 1):
            row["order"] = order
    print(f"pin_order: die {(die[2] - die[0]) / units:.3f} by {(die[3] - die[1]) / units:.3f} um,"
          f" {len(rows)} signal pins, {supplies} supply pins left out", flush=True)
    print("pin_order: " + ", ".join(f"{edge} {sum(row['edge'] == edge for row in rows)}" for edge in EDGES), flush=True)
    decimals = max(3, len(str(units)) - 1)
    return rows, die, units, decimals


def csv_rows(rows, decimals):
    return [[row["interface"], row["pin"], "" if row["bit"] is None else str(row["bit"]), row["direction"], row["edge"],
             row["layer"], f"{row['x']:.{decimals}f}", f"{row['y']:.{decimals}f}", str(row["order"])]
            for row in sorted(rows, key=lambda row: (EDGES.index(row["edge"]), row["order"]))]


def bit_order(members, edge):
    """Direction in which a bus's bits ascend along its edge"""
    if len(members) < 2:
        return ""
    along = "y" if edge in ("west", "east") else "x"
    coordinate = [row[along] for row in sorted(members, key=lambda row: row["bit"])]
    steps = [later - earlier for earlier, later in zip(coordinate, coordinate[1:])]
    if all(step > 0 for step in steps):
        return "ascending south to north" if edge in ("west", "east") else "ascending west to east"
    if all(step < 0 for step in steps):
        return "ascending north to south" if edge in ("west", "east") else "ascending east to west"
    return "not monotonic"


def summary_rows(rows, interfaces, decimals):
    """One line per signal of the interfaces, in the order of its first pin"""
    signals = {}
    for row in rows:
        if row["interface"] in interfaces:
            signals.setdefault(row["base"], []).append(row)
    for members in signals.values():
        members.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    lines = []
    ordered = sorted(signals.items(), key=lambda item: (EDGES.index(item[1][0]["edge"]), item[1][0]["order"]))
    for base, members in ordered:
        edges = sorted({row["edge"] for row in members})
        layers = sorted({row["layer"] for row in members})
        first, last = members[0], members[-1]
        along = "y" if first["edge"] in ("west", "east") else "x"
        orders = str(first["order"]) if len(members) == 1 else f"{first['order']} to {last['order']}"
        span = f"{first[along]:.{decimals}f}"
        if len(members) > 1:
            span += f" to {last[along]:.{decimals}f}"
        bits = "1" if first["bit"] is None else str(len(members))
        order = bit_order(members, first["edge"]) if len(edges) == 1 else "on more than one edge"
        lines.append([f"``{base}``", first["direction"], bits, " and ".join(edges), ", ".join(layers),
                      f"{along} = {span}", orders, order])
    return lines


SUMMARY_HEADER = ["Signal", "Direction", "Bits", "Edge", "Layer", "Position (um)", "Order", "Bit order"]


def list_table(header, lines):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + lines:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            text.append(f"{lead} {cell}" if cell else lead)
    return text + [""]


def paragraph(text):
    return textwrap.wrap(text, 100) + [""]


def document(rows, die, units, decimals, def_path, source, csv_path):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    csv_name = os.path.basename(csv_path)
    lines = [f".. Generated by scripts/pin_order.py from {def_path} ({source}).",
             "   Do not edit by hand, regenerate it with make pin-order.", "",
             "Pin order of the port logic", "===========================", ""]
    lines += paragraph(
        "The tables below give the place of every signal pin of ``mre_top`` on the die edge, so that you can lay "
        "out the port logic and the chip's routing to the block in the same order. They are generated by "
        f"``scripts/pin_order.py`` from the routed top of {source} (``{def_path}``), together with the per-pin "
        f"listing ``{csv_name}`` beside this page, and must not be edited by hand. ``make pin-order`` writes both "
        "files again after a new run, and ``make check-pin-order`` compares them with the routed top.")

    lines += ["Convention", "----------", ""]
    lines += paragraph(
        f"Positions are the placed locations of the pins, in um from the lower-left corner of the die, which is "
        f"{width:.{decimals}f} um wide and {height:.{decimals}f} um high. A pin belongs to the die edge that its "
        "shape touches. The order counts the pins of each edge from 1: on the west and east edges from north to "
        "south, and on the north and south edges from west to east. The position column of the summaries gives "
        "the coordinate along the edge (y on the west and east edges, x on the north and south edges) of the first "
        "and the last pin of each signal in that order. Supply pins are not listed.")

    lines += ["Edges", "-----", ""]
    edge_lines = []
    for edge in EDGES:
        members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"])
        if not members:
            continue
        along = "y" if edge in ("west", "east") else "x"
        interfaces = []
        for row in members:
            if not interfaces or interfaces[-1] != row["interface"]:
                interfaces.append(row["interface"])
        edge_lines.append([edge, str(len(members)), ", ".join(sorted({row["layer"] for row in members})),
                           f"{along} = {members[0][along]:.{decimals}f} to {members[-1][along]:.{decimals}f}",
                           ACROSS[edge], ", ".join(interfaces)])
    lines += list_table(["Edge", "Pins", "Layer", "Position (um)", "Order runs", "Interfaces along the edge"],
                        edge_lines)

    lines += ["Ports", "-----", ""]
    lines += paragraph("Port N holds ingress N (``ingN_beat``, ``ingN_gid``, ``ingN_valid``, ``ingN_credit``) and "
                       "egress N (``egrN_beat``, ``egrN_valid``, ``egrN_credit``).")
    for title, interfaces in GROUPS:
        lines += [title, ("~" if title.startswith("Port ") else "-") * len(title), ""]
        lines += list_table(SUMMARY_HEADER, summary_rows(rows, interfaces, decimals))

    lines += ["Pin listing", "-----------", ""]
    lines += paragraph(f"``{csv_name}`` lists every signal pin on its own line, edge by edge in the order above. "
                       "Its first line is a comment and its second holds the column names:")
    lines += list_table(["Column", "Content"], [
        ["``interface``", "``ingN``, ``egrN``, ``unicast``, ``apb``, ``scan``, ``clock_reset`` or ``core_reset``"],
        ["``pin``", "the pin's name in the DEF"],
        ["``bit``", "the bit of a bus, empty for a single pin"],
        ["``direction``", "``input`` or ``output``, seen from the block"],
        ["``edge``", "``west``, ``east``, ``south`` or ``north``"],
        ["``layer``", "the pin's metal layer"],
        ["``x_um``, ``y_um``", "the placed location in um"],
        ["``order``", "the place along the edge, counted as above"],
    ])
    return "\n".join(lines).rstrip("\n") + "\n"


def write(args):
    rows, die, units, decimals = pin_table(args.def_path)
    with open(args.csv, "w", newline="") as target:
        target.write(f"# Generated by scripts/pin_order.py from {args.def_path} ({args.source}), do not edit by hand\n")
        output = csv.writer(target, lineterminator="\n")
        output.writerow(COLUMNS)
        output.writerows(csv_rows(rows, decimals))
    print(f"pin_order: wrote {args.csv}, {len(rows)} pins", flush=True)
    with open(args.rst, "w") as target:
        target.write(document(rows, die, units, decimals, args.def_path, args.source, args.csv))
    print(f"pin_order: wrote {args.rst} from {args.def_path} ({args.source})", flush=True)
    return 0


def read_csv(path):
    """Rows of the committed listing by pin name"""
    with open(path, newline="") as source:
        lines = source.read().split("\n")
    if not lines or not lines[0].startswith("#"):
        raise PinError(f"{path}:1: no comment line")
    if lines[-1] == "":
        lines.pop()
    table = {}
    for number, fields in enumerate(csv.reader(lines[1:]), 2):
        if number == 2:
            if fields != COLUMNS:
                raise PinError(f"{path}:2: the columns are not {','.join(COLUMNS)}")
            continue
        if len(fields) != len(COLUMNS):
            raise PinError(f"{path}:{number}: cannot read '{','.join(fields)}'")
        row = dict(zip(COLUMNS, fields))
        try:
            row["x"] = float(row["x_um"])
            row["y"] = float(row["y_um"])
            row["order"] = int(row["order"])
            if row["bit"]:
                int(row["bit"])
        except ValueError:
            raise PinError(f"{path}:{number}: cannot read '{','.join(fields)}'")
        if row["edge"] not in EDGES or row["pin"] in table:
            raise PinError(f"{path}:{number}: cannot read '{','.join(fields)}'")
        table[row["pin"]] = row
    if not table:
        raise PinError(f"{path}: no pins")
    return table


def check(args):
    failures = []
    try:
        print(f"pin_order: reading {args.csv}", flush=True)
        listed = read_csv(args.csv)
        print(f"pin_order: {len(listed)} pins in {args.csv}", flush=True)
        rows, die, units, decimals = pin_table(args.def_path)
        if not os.path.isfile(args.rst):
            raise PinError(f"{args.rst} does not exist")
    except PinError as error:
        print(f"pin_order: FAIL {error}", flush=True)
        return 1
    except OSError as error:
        print(f"pin_order: FAIL cannot open {error.filename}: {error.strerror}", flush=True)
        return 1

    # Compare pin by pin
    differing = []
    for row in rows:
        entry = listed.get(row["pin"])
        if entry is None:
            print(f"pin_order: {row['pin']} is in the DEF but not in {args.csv}", flush=True)
            differing.append(row["pin"])
            continue
        bit = "" if row["bit"] is None else str(row["bit"])
        found = []
        for label, mine, theirs in (("interface", row["interface"], entry["interface"]), ("bit", bit, entry["bit"]),
                                    ("direction", row["direction"], entry["direction"]),
                                    ("edge", row["edge"], entry["edge"]), ("layer", row["layer"], entry["layer"]),
                                    ("order", row["order"], entry["order"])):
            if mine != theirs:
                found.append(f"{label} {mine} in the DEF, {theirs} in the listing")
        if abs(row["x"] - entry["x"]) > TOLERANCE_UM + 1e-9 or abs(row["y"] - entry["y"]) > TOLERANCE_UM + 1e-9:
            found.append(f"position ({row['x']:.{decimals}f}, {row['y']:.{decimals}f}) in the DEF,"
                         f" ({entry['x_um']}, {entry['y_um']}) in the listing")
        if found:
            print(f"pin_order: {row['pin']}: {'; '.join(found)}", flush=True)
            differing.append(row["pin"])
    for name in sorted(set(listed) - {row["pin"] for row in rows}):
        print(f"pin_order: {name} is in {args.csv} but not in the DEF", flush=True)
        differing.append(name)
    if differing:
        failures.append(f"{len(differing)} pins differ from {args.csv}: {', '.join(differing[:12])}"
                        + (", ..." if len(differing) > 12 else ""))
    else:
        print(f"pin_order: every pin of {args.csv} matches the DEF", flush=True)

    # Compare the summary tables, which the listing does not cover
    expected = document(rows, die, units, decimals, args.def_path, "", args.csv)
    with tempfile.NamedTemporaryFile("w", suffix=".rst") as scratch:
        scratch.write(expected)
        scratch.flush()
        wanted = documents.list_tables(scratch.name)
    written = documents.list_tables(args.rst)
    if written != wanted:
        for number, (have, want) in enumerate(zip(written, wanted), 1):
            stale = [row[0] for row, other in zip(have[1], want[1]) if row != other]
            if stale or len(have[1]) != len(want[1]):
                where = ", ".join(stale) or "its length"
                print(f"pin_order: table {number} of {args.rst} differs from the DEF in {where}", flush=True)
        if len(written) != len(wanted):
            print(f"pin_order: {args.rst} has {len(written)} tables, the DEF gives {len(wanted)}", flush=True)
        failures.append(f"the summary tables of {args.rst} differ from the DEF")
    else:
        print(f"pin_order: the {len(written)} tables of {args.rst} match the DEF", flush=True)

    if failures:
        print(f"pin_order: FAIL {'; '.join(failures)}", flush=True)
        return 1
    print(f"pin_order: PASS {len(rows)} pins of {args.def_path} match {args.csv} and {args.rst}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--write", action="store_true", help="write the listing and the document")
    mode.add_argument("--check", action="store_true", help="compare the committed listing and document with the DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top")
    parser.add_argument("--csv", default="doc/pin_order.csv")
    parser.add_argument("--rst", default="doc/pin_order.rst")
    parser.add_argument("--source", help="run and commit of the DEF, as the document names them")
    args = parser.parse_args()

    if args.check:
        return check(args)
    if not args.source:
        print("pin_order: FAIL give the run and commit of the DEF with --source", flush=True)
        return 1
    try:
        return write(args)
    except PinError as error:
        print(f"pin_order: FAIL {error}", flush=True)
        return 1
    except OSError as error:
        print(f"pin_order: FAIL cannot open {error.filename}: {error.strerror}", flush=True)
        return 1


if __name__ == "__main__":
    sys.exit(main())
