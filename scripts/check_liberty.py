#!/usr/bin/env python3
"""Each level's Liberty views against static timing of its netlist and SPEF"""

import argparse
import bisect
import os
import re
import subprocess
import sys
import time

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\')
CONSTRAINTS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
DELAYS = {"rising_edge": "rise", "falling_edge": "fall"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
ARC_LINE = re.compile(r"^arc (\S+) (setup|hold|late|early) (\S+) (rise|fall) (\S+) (rise|fall) (-?[\d.]+)$")
LOAD_LINE = re.compile(r"^load (\S+) (-?[\d.]+)$")
PORT_LINE = re.compile(r"^port (-?[\d.]+) (\S+)$")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group of a Liberty file, as nested groups"""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if token != "\\"]
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def group(kind, args):
        nonlocal position
        result = Group(kind, args)
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                result.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    result.groups.append(group(name, values))
                    position += 1
                else:
                    result.attributes[name] = values
                    if tokens[position] == ";":
                        position += 1
            else:
                raise LibertyError(f"{path}: cannot read '{name} {tokens[position]}'")
        return result

    try:
        if tokens[0] != "library":
            raise LibertyError(f"{path}: no library group")
        position = 1
        args = arguments()
        position += 1
        return group("library", args)
    except IndexError:
        raise LibertyError(f"{path}: ends inside a group")


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Table:
    """A one- or two-dimensional table with its axes, interpolated as a timer does"""

    def __init__(self, group, templates, where):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.axes = []
        for number in (1, 2):
            variable = template.attributes.get(f"variable_{number}") if template else None
            if variable is None:
                break
            axis = group.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            if axis is None:
                raise LibertyError(f"{where}: no index_{number}")
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        values = numbers(group.attributes.get("values", []))
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if not values or len(values) != size:
            raise LibertyError(f"{where}: {len(values)} values for axes of {[len(axis) for axis in self.axes]}")
        self.values = values

    def at(self, point):
        """Value at a point given as {variable: value}, extrapolated past the last index"""
        if not self.axes:
            return self.values[0]
        weights = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise LibertyError(f"table variable {variable} has no value at the compared point")
            value = point[variable]
            if len(axis) == 1:
                weights.append([(0, 1.0)])
                continue
            low = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            share = (value - axis[low]) / (axis[low + 1] - axis[low])
            weights.append([(low, 1 - share), (low + 1, share)])
        total = 0.0
        if len(self.axes) == 1:
            for index, weight in weights[0]:
                total += weight * self.values[index]
            return total
        columns = len(self.axes[1])
        for row, row_weight in weights[0]:
            for column, column_weight in weights[1]:
                total += row_weight * column_weight * self.values[row * columns + column]
        return total


def view_arcs(path, cell_name):
    """Arcs of the view's cell: {(kind, port, data edge, clock, clock edge): Table}, and the arcs left aside"""
    if not os.path.exists(path):
        raise LibertyError(f"no view {path}")
    library = read_liberty(path)
    templates = {group.args[0]: group for group in library.each("lu_table_template")}
    cells = [cell for cell in library.each("cell") if cell.args and cell.args[0] == cell_name]
    if not cells:
        raise LibertyError(f"{path}: no cell {cell_name}")
    pins = list(cells[0].each("pin"))
    for bus in cells[0].each("bus"):
        pins.extend(bus.each("pin"))
    arcs = {}
    capacitances = {}
    aside = 0
    for pin in pins:
        port = pin.args[0]
        capacitances[port] = float(pin.attributes.get("capacitance", 0.0))
        for timing in pin.each("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin")
            where = f"{path}: {port} {kind}"
            if kind in CLOCK_PIN_TYPES:
                aside += 1
                continue
            if kind in CONSTRAINTS:
                role, clock_edge = CONSTRAINTS[kind]
            elif kind in DELAYS:
                # Two groups per output: the early times stand in the one
                # with an sdf_cond, the late in the other
                clock_edge = DELAYS[kind]
                twins = [other for other in pin.each("timing")
                         if other.attributes.get("timing_type") == kind and other.attributes.get("related_pin") == clock]
                if len(twins) == 1:
                    roles = ("late", "early")
                else:
                    roles = ("early",) if "sdf_cond" in timing.attributes else ("late",)
            else:
                raise LibertyError(f"{where}: an arc of a type this check does not read")
            if not clock:
                raise LibertyError(f"{where}: no related_pin")
            tables = [table for table in timing.groups if table.kind in TABLES]
            if not tables:
                raise LibertyError(f"{where}: no table")
            for table in tables:
                edge = TABLES[table.kind]
                for role_name in (roles if kind in DELAYS else (role,)):
                    key = (role_name, port, edge, clock, clock_edge)
                    if key in arcs:
                        raise LibertyError(f"{where}: {table.kind} given twice")
                    arcs[key] = Table(table, templates, f"{where} {table.kind}")
    if not arcs:
        raise LibertyError(f"{path}: no port arc")
    return arcs, capacitances, aside


def run_timer(args, level, corner, work):
    """Port arcs of one level at one corner from the timer, at each compared slew"""
    table = os.path.join(work, f"{level}_{corner}.arcs")
    log = os.path.join(work, f"{level}_{corner}.log")
    if os.path.exists(table):
        os.remove(table)
    netlists, spef, sdc = args.levels[level]
    libs = args.libs[corner] + args.blocks.get((level, corner), [])
    environment = dict(os.environ, LIBERTY_LIBS=" ".join(libs), LIBERTY_NETLIST=" ".join(netlists), LIBERTY_TOP=level,
                       LIBERTY_SPEF=spef, LIBERTY_SDC=sdc, LIBERTY_CORNER=corner, LIBERTY_TABLE=table,
                       LIBERTY_SLEWS=" ".join(f"{slew:g}" for slew in args.slews), LIBERTY_STRIDE=str(args.stride))
    output = open(log, "w")
    process = subprocess.Popen(args.sta.split() + ["-no_init", "-exit", args.script], env=environment,
                               stdout=output, stderr=subprocess.STDOUT)
    return {"level": level, "corner": corner, "process": process, "output": output, "log": log, "table": table,
            "start": time.time()}


def timer_arcs(run):
    """Arcs, output loads and timed ports of a finished timer session"""
    status = run["process"].wait()
    run["output"].close()
    log = open(run["log"]).read()
    for line in log.splitlines():
        if line.startswith("check_liberty:"):
            print(line, flush=True)
    errors = re.findall(r"^(?:Error|\[ERROR).*$", log, re.M)
    if status != 0 or errors or not os.path.exists(run["table"]):
        raise LibertyError(f"{run['level']} {run['corner']}: the timer stopped "
                           f"({errors[0] if errors else f'exit {status}'}), see {run['log']}")
    arcs = {}
    loads = {}
    ports = set()
    for number, line in enumerate(open(run["table"]), 1):
        match = ARC_LINE.match(line.strip())
        load = LOAD_LINE.match(line.strip())
        port = PORT_LINE.match(line.strip())
        if match:
            slew, role, name, edge, clock, clock_edge, value = match.groups()
            arcs[(float(slew), (role, name, edge, clock, clock_edge))] = float(value)
        elif load:
            loads[load.group(1)] = float(load.group(2))
        elif port:
            ports.add((float(port.group(1)), port.group(2)))
        else:
            raise LibertyError(f"{run['table']} line {number}: cannot read '{line.strip()}'")
    return arcs, loads, ports


def compare(args, level, corner, view, timer, differences):
    """Differences of the view from the timer, and the arcs found on one side alone"""
    modelled, capacitances, aside = view
    timed, loads, ports = timer
    problems = []
    count = 0
    for slew in args.slews:
        keys = {key for point, key in timed if point == slew}
        expected = {key for key in modelled if (slew, key[1]) in ports}
        if not expected:
            problems.append(f"no port timed at a slew of {slew:g} ps")
        for key in sorted(expected - keys):
            problems.append(f"{key[0]} {key[1]} {key[2]} at {key[3]} {key[4]}: in the view, not found by the timer")
        for key in sorted(keys - set(modelled)):
            problems.append(f"{key[0]} {key[1]} {key[2]} at {key[3]} {key[4]}: timed, missing from the view")
        for key in sorted(keys & set(modelled)):
            role, port, edge, clock, clock_edge = key
            point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                     "input_net_transition": slew}
            # A timer adds the output pin's own capacitance, which holds the
            # block's wire to the pin, to the load outside
            if role in ("late", "early"):
                if port not in loads:
                    raise LibertyError(f"{level} {corner}: no load for {port}")
                point["total_output_net_capacitance"] = capacitances[port] + loads[port]
            value = modelled[key].at(point)
            difference = value - timed[(slew, key)]
            differences.append((level, corner, slew, role, port, edge, clock, value, timed[(slew, key)], difference))
            count += 1
    return count, problems, aside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("LEVEL", "NETLISTS", "SPEF", "SDC"),
                        help="a level, its netlists (blocks first), SPEF and the constraints its views were written from")
    parser.add_argument("--block-lib", nargs=3, action="append", default=[], metavar=("LEVEL", "CORNER", "LIB"),
                        help="the view of a block inside the level, read as a library at that corner")
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("LEVEL", "CORNER", "LIB"))
    parser.add_argument("--libs", nargs=2, action="append", required=True, metavar=("CORNER", "LIBS"))
    parser.add_argument("--slews", default="0 30", help="input slews in ps at which the views are compared")
    parser.add_argument("--stride", type=int, default=4, help="one input in this many is timed at the later slews")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_liberty.tcl"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    args.levels = {level: (netlists.split(), spef, sdc) for level, netlists, spef, sdc in args.level}
    args.blocks = {}
    for level, corner, path in args.block_lib:
        args.blocks.setdefault((level, corner), []).append(path)
    args.views = {(level, corner): path for level, corner, path in args.view}
    args.libs = {corner: libs.split() for corner, libs in args.libs}
    args.slews = [float(slew) for slew in args.slews.split()]

    inputs = [path for netlists, spef, sdc in args.levels.values() for path in netlists + [spef, sdc]]
    inputs += list(args.views.values()) + [lib for libs in list(args.libs.values()) + list(args.blocks.values()) for lib in libs]
    missing = [path for path in inputs if not os.path.exists(path)]
    if missing:
        print(f"check_liberty: FAIL cannot run, missing {', '.join(missing[:4])}")
        return 1

    failures = []
    differences = []
    jobs = [(level, corner) for level, corner in args.views]
    for level, corner in jobs:
        if level not in args.levels or corner not in args.libs:
            print(f"check_liberty: FAIL {level} {corner}: no netlist or no libraries for it")
            return 1

    # Timer sessions a few at a time, the views read meanwhile
    pending = list(jobs)
    running = []
    results = {}
    while pending or running:
        while pending and len(running) < args.jobs:
            level, corner = pending.pop(0)
            print(f"check_liberty: timing {level} at {corner}", flush=True)
            running.append(run_timer(args, level, corner, args.out))
        run = running.pop(0)
        level, corner = run["level"], run["corner"]
        try:
            view = view_arcs(args.views[(level, corner)], level)
            print(f"check_liberty: {level} {corner} view {args.views[(level, corner)]}, {len(view[0])} arcs", flush=True)
            timer = timer_arcs(run)
            print(f"check_liberty: {level} {corner} timer took {time.time() - run['start']:.0f} s", flush=True)
            results[(level, corner)] = compare(args, level, corner, view, timer, differences)
        except LibertyError as error:
            if run["process"].poll() is None:
                run["process"].wait()
            failures.append(f"{level} {corner}: {error}")
            print(f"check_liberty: FAIL {level} {corner}: {error}", flush=True)

    # Every difference, and a table of the spread per level, corner and arc
    with open(os.path.join(args.out, "differences.csv"), "w") as output:
        output.write("level,corner,slew_ps,arc,port,edge,clock,view_ps,timer_ps,difference_ps\n")
        for row in differences:
            output.write(",".join(f"{value:.3f}" if isinstance(value, float) else str(value) for value in row) + "\n")
    print(f"check_liberty: {'level':<10} {'corner':<6} {'slew':>5} {'arc':<6} {'arcs':>6} {'mean ps':>8} "
          f"{'min ps':>8} {'max ps':>8}")
    groups = {}
    for level, corner, slew, role, *_, difference in differences:
        groups.setdefault((level, corner, slew, role), []).append(difference)
    for (level, corner, slew, role), values in groups.items():
        print(f"check_liberty: {level:<10} {corner:<6} {slew:>5.0f} {role:<6} {len(values):>6} "
              f"{sum(values) / len(values):>8.2f} {min(values):>8.2f} {max(values):>8.2f}")

    for (level, corner), (count, problems, aside) in sorted(results.items()):
        if not count:
            failures.append(f"{level} {corner}: no arc compared")
            print(f"check_liberty: FAIL {level} {corner}: no arc compared")
            continue
        for problem in problems[:5]:
            print(f"check_liberty: FAIL {level} {corner}: {problem}")
        if problems:
            failures.append(f"{level} {corner}: {len(problems)} arcs on one side alone")
        over = [row for row in differences if row[0] == level and row[1] == corner and abs(row[-1]) > args.tolerance]
        for row in sorted(over, key=lambda row: -abs(row[-1]))[:5]:
            print(f"check_liberty: FAIL {level} {corner}: {row[3]} {row[4]} {row[5]} at slew {row[2]:.0f} ps, "
                  f"view {row[7]:.1f} ps, timer {row[8]:.1f} ps, {row[9]:+.1f} ps")
        if over:
            failures.append(f"{level} {corner}: {len(over)} of {count} arcs over {args.tolerance:g} ps")
        print(f"check_liberty: {level} {corner}: {count} arcs compared, {len(over)} over {args.tolerance:g} ps, "
              f"{len(problems)} on one side alone, {aside} clock pin arcs not compared", flush=True)

    if failures:
        print(f"check_liberty: FAIL {'; '.join(failures[:4])}")
        return 1
    print(f"check_liberty: PASS {len(results)} views within {args.tolerance:g} ps of the timer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
