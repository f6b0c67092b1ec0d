#!/usr/bin/env python3
"""Coupling metrics and glitch screen"""

import argparse
import contextlib
import csv
import glob
import gzip
import io
import os
import re
import statistics
import sys
import time
import traceback

PLATFORM = "/opt/orfs/flow/platforms/asap7"
DRIVING_CELL = "BUFx4_ASAP7_75t_R"
SHARE_MAX = 0.25
PEAK_MAX = 0.25
EDGE_PS = 4.0
ADJACENT = 1.05
MIN_RUN_UM = 1.0
MIN_PAIRS = 10
REPEATERS = ("BUF", "INV", "HB")
TOP_PORTS = ("rst_n", "presetn", "scan_en", "test_mode")
SLICE_PORTS = ("rst_n", "scan_en", "test_mode")
SLICE_INSTANCE = re.compile(r"^(u_slice\d+)/(.+)$")
RESET_FLOP = re.compile(r"(^|[._])(reset|rst)")
RAM_INSTANCE = "u_group_table.u_table.u_ram"
# The RAM's address, enable and data pins all take part in a write, only the clock does not
RAM_NOT_WRITE = ("clk",)


class ScreenError(Exception):
    pass


def say(message):
    print(f"coupling: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


# DEF reading

class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.ports = {}
        self.supplies = set()
        self.nets = []
        self.index = {}
        self.connections = []
        self.uses = []
        self.tracks = {}
        self.segments = {}
        self.units = 1000
        self.design = None
        self.read()

    def fail(self, number, line, why):
        raise ScreenError(f"{self.path} line {number}: {why}: '{line.strip()[:120]}'")

    def read(self):
        if not os.path.isfile(self.path):
            raise ScreenError(f"{self.path} does not exist")
        section = None
        port = None
        pending = []
        start = 0
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                if section is None:
                    if text.startswith("DESIGN "):
                        self.design = text.split()[1]
                    elif text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif text.startswith("TRACKS"):
                        self.read_tracks(number, text)
                    elif text.startswith("COMPONENTS"):
                        section = "COMPONENTS"
                    elif text.startswith("PINS"):
                        section = "PINS"
                    elif text.startswith("SPECIALNETS"):
                        section = "SPECIALNETS"
                    elif text.startswith("NETS"):
                        section = "NETS"
                    continue
                if text == f"END {section}":
                    if pending:
                        self.fail(number, line, "unfinished net")
                    section = None
                    continue
                if section == "COMPONENTS":
                    if text.startswith("- "):
                        fields = text.split()
                        self.components[plain(fields[1])] = fields[2]
                elif section == "PINS":
                    if text.startswith("- "):
                        port = plain(text.split()[1])
                        self.ports[port] = None
                    match = re.search(r"\+ DIRECTION (\w+)", text)
                    if match and port is not None:
                        self.ports[port] = match.group(1)
                elif section == "SPECIALNETS":
                    if text.startswith("- "):
                        self.supplies.add(plain(text.split()[1]))
                elif section == "NETS":
                    if not pending:
                        start = number
                    pending.append(text)
                    if text.endswith(";"):
                        self.read_net(start, " ".join(pending)[:-1])
                        pending = []
        if section is not None:
            raise ScreenError(f"{self.path} ends inside its {section} section")
        if not self.nets:
            raise ScreenError(f"{self.path} has no NETS section")
        if not self.tracks:
            raise ScreenError(f"{self.path} has no TRACKS lines")

    def read_tracks(self, number, text):
        fields = text.split()
        try:
            axis, origin, count, step, layer = fields[1], int(fields[2]), int(fields[4]), int(fields[6]), fields[8]
        except (IndexError, ValueError):
            self.fail(number, text, "cannot read TRACKS")
        self.tracks.setdefault((layer, axis), set()).update(origin + step * track for track in range(count))

    def read_net(self, number, text):
        parts = text.split(" + ")
        head = parts[0].split()
        if len(head) < 2 or head[0] != "-":
            self.fail(number, text, "net does not start with '-'")
        name = plain(head[1])
        net = len(self.nets)
        self.nets.append(name)
        self.index[name] = net
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0])
        self.connections.append([(plain(owner), plain(pin)) for owner, pin in connections])
        use = "SIGNAL"
        for part in parts[1:]:
            keyword, _, rest = part.strip().partition(" ")
            if keyword == "USE":
                use = rest.split()[0]
            elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                for statement in rest.split(" NEW "):
                    self.read_wire(number, net, statement)
            elif keyword not in ("SOURCE", "NONDEFAULTRULE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN",
                                 "ESTCAP", "SHIELDNET", "FIXEDBUMP", "FREQUENCY", "VPIN", "SUBNET"):
                self.fail(number, part, f"unknown net property {keyword}")
        self.uses.append(use)

    def read_wire(self, number, net, statement):
        tokens = statement.split()
        if not tokens:
            self.fail(number, statement, "empty wire statement")
        layer = tokens[0]
        points = []
        count = len(tokens)
        at = 1
        via = False
        while at < count:
            token = tokens[at]
            if token == "(":
                if at + 3 >= count:
                    self.fail(number, statement, "short point")
                if via:
                    self.fail(number, statement, "wire continues after a via")
                x, y = tokens[at + 1], tokens[at + 2]
                extension = 0
                if tokens[at + 3] == ")":
                    at += 4
                elif at + 4 < count and tokens[at + 4] == ")":
                    extension = int(tokens[at + 3])
                    at += 5
                else:
                    self.fail(number, statement, "cannot read point")
                try:
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                except (ValueError, IndexError):
                    self.fail(number, statement, "cannot read point")
                points.append((x, y, extension))
            elif token == "RECT":
                if at + 6 >= count or tokens[at + 1] != "(" or tokens[at + 6] != ")":
                    self.fail(number, statement, "cannot read RECT")
                at += 7
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif token == "TAPER":
                at += 1
            elif token == "VIRTUAL":
                self.fail(number, statement, "VIRTUAL wire")
            elif re.match(r"^[A-Za-z_][\w\-\.]*$", token):
                # A wire that went on after a via would change layer, which this reader does not follow
                via = True
                at += 1
            else:
                self.fail(number, statement, f"unexpected '{token}'")
        for (x1, y1, extension1), (x2, y2, extension2) in zip(points, points[1:]):
            if y1 == y2 and x1 != x2:
                low, high = (x1 - extension1, x2 + extension2) if x1 < x2 else (x2 - extension2, x1 + extension1)
                self.segments.setdefault((layer, "Y"), {}).setdefault(y1, []).append((low, high, net))
            elif x1 == x2 and y1 != y2:
                low, high = (y1 - extension1, y2 + extension2) if y1 < y2 else (y2 - extension2, y1 + extension1)
                self.segments.setdefault((layer, "X"), {}).setdefault(x1, []).append((low, high, net))
            elif x1 != x2:
                self.fail(number, statement, "diagonal wire")

    def step(self, layer, axis):
        coordinates = sorted(self.tracks.get((layer, axis), ()))
        if len(coordinates) < 2:
            raise ScreenError(f"{self.path} has no {axis} tracks on {layer}")
        # M2's tracks repeat per row with uneven gaps, so the step is the widest gap
        return max(upper - lower for lower, upper in zip(coordinates, coordinates[1:]))

    def signal(self, net):
        return self.uses[net] not in ("POWER", "GROUND") and self.nets[net] not in self.supplies

    def runs(self):
        """Adjacent-track run length per net pair and layer, in um"""
        runs = {}
        self.steps = {}
        for (layer, axis), tracks in sorted(self.segments.items()):
            self.steps[layer, axis] = self.step(layer, axis)
            limit = ADJACENT * self.steps[layer, axis]
            # Merge each net's pieces per track
            merged = {}
            for coordinate, pieces in tracks.items():
                pieces.sort(key=lambda piece: (piece[2], piece[0]))
                joined = []
                for low, high, net in pieces:
                    if not self.signal(net):
                        continue
                    if joined and joined[-1][2] == net and low <= joined[-1][1]:
                        if high > joined[-1][1]:
                            joined[-1] = (joined[-1][0], high, net)
                    else:
                        joined.append((low, high, net))
                joined.sort()
                merged[coordinate] = joined
            # Add overlaps with the next tracks
            coordinates = sorted(merged)
            for position, coordinate in enumerate(coordinates):
                first = merged[coordinate]
                for other in coordinates[position + 1:]:
                    if other - coordinate > limit:
                        break
                    second = merged[other]
                    first_at = second_at = 0
                    while first_at < len(first) and second_at < len(second):
                        low1, high1, net1 = first[first_at]
                        low2, high2, net2 = second[second_at]
                        overlap = min(high1, high2) - max(low1, low2)
                        if overlap > 0 and net1 != net2:
                            key = (net1, net2, layer) if net1 < net2 else (net2, net1, layer)
                            runs[key] = runs.get(key, 0) + overlap
                        if high1 < high2:
                            first_at += 1
                        else:
                            second_at += 1
        return {key: length / self.units for key, length in runs.items()}

    def pins_of(self):
        pins = {}
        for net, connections in enumerate(self.connections):
            for owner, pin in connections:
                if owner != "PIN":
                    pins.setdefault(owner, {})[pin] = net
        return pins


# SPEF reading

class Parasitics:
    def __init__(self, path):
        self.path = path
        self.total = {}
        self.ground = {}
        self.coupling = {}
        self.pairs = {}
        self.read()

    def read(self):
        if not os.path.isfile(self.path):
            raise ScreenError(f"{self.path} does not exist")
        names = {}
        scale = None
        section = None
        net = None
        raw = []
        pin_nets = {}
        port_nets = {}
        with open(self.path) as file:
            for number, line in enumerate(file, 1):
                fields = line.split()
                if not fields:
                    continue
                head = fields[0]
                if head.startswith("*"):
                    if head == "*C_UNIT":
                        scale = float(fields[1]) * {"PF": 1e-12, "FF": 1e-15}[fields[2].upper()]
                    elif head == "*NAME_MAP":
                        section = "map"
                    elif head in ("*PORTS", "*RES", "*END", "*DEFINE", "*PDEFINE"):
                        section = None
                    elif head == "*D_NET":
                        net = plain(names.get(fields[1], fields[1]))
                        self.total[net] = float(fields[2])
                        self.ground[net] = 0.0
                        self.coupling[net] = 0.0
                        section = None
                    elif head == "*CONN":
                        section = "conn"
                    elif head == "*CAP":
                        section = "cap"
                    elif section == "map" and len(fields) == 2:
                        names[head] = fields[1]
                    elif section == "conn" and head == "*P" and len(fields) >= 3:
                        port_nets[plain(names.get(fields[1], fields[1]))] = net
                    elif section == "conn" and head == "*I" and len(fields) >= 3:
                        pin_nets[self.node(names, fields[1])] = net
                    elif section == "conn" and head in ("*N", "*C", "*L", "*S", "*D"):
                        pass
                    elif section is not None:
                        raise ScreenError(f"{self.path} line {number}: cannot read '{line.strip()[:100]}'")
                    continue
                if section == "cap":
                    if len(fields) == 3:
                        self.ground[net] += float(fields[2])
                    elif len(fields) == 4:
                        value = float(fields[3])
                        self.coupling[net] += value
                        raw.append((net, fields[2], value))
                    else:
                        raise ScreenError(f"{self.path} line {number}: cannot read '{line.strip()[:100]}'")
                elif section == "map" and len(fields) == 2:
                    names[head] = fields[1]
        if scale is None or not self.total:
            raise ScreenError(f"{self.path} has no *C_UNIT or no *D_NET")
        for net in self.total:
            self.total[net] *= scale
            self.ground[net] *= scale
            self.coupling[net] *= scale
        # Resolve coupling nodes to nets
        unresolved = 0
        for net, node, value in raw:
            other = self.owner(names, node, pin_nets, port_nets)
            if other is None:
                unresolved += 1
                continue
            key = (net, other)
            self.pairs[key] = self.pairs.get(key, 0.0) + value * scale
        if unresolved:
            raise ScreenError(f"{self.path}: {unresolved} coupling nodes belong to no net")

    @staticmethod
    def node(names, text):
        owner, _, pin = text.partition(":")
        return plain(names.get(owner, owner)) + ":" + pin

    def owner(self, names, text, pin_nets, port_nets):
        owner, colon, pin = text.rpartition(":")
        if not colon:
            name = plain(names.get(text, text))
            return port_nets.get(name, name if name in self.total else None)
        name = plain(names.get(owner, owner))
        if pin.isdigit() and name in self.total:
            return name
        return pin_nets.get(name + ":" + pin)

    def between(self, first, second):
        return max(self.pairs.get((first, second), 0.0), self.pairs.get((second, first), 0.0))


# Liberty reading

LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<open>[\w\.\-]+)\s*\((?P<oargs>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[\w\.\-]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|\n)'
    r'|(?P<call>[\w\.\-]+)\s*\((?P<cargs>[^)]*)\)\s*;?)', re.S)


class Group:
    __slots__ = ("kind", "name", "attributes", "groups")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def each(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_groups(text, origin):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    at = 0
    end = len(text)
    while at < end:
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            rest = text[at:].strip()
            if not rest:
                break
            raise ScreenError(f"{origin}: cannot read Liberty near '{rest[:60]}'")
        at = match.end()
        if match.group("open"):
            group = Group(match.group("open"), match.group("oargs").strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ScreenError(f"{origin}: unbalanced braces")
        elif match.group("attr"):
            stack[-1].attributes[match.group("attr")] = match.group("value").strip('"')
        else:
            stack[-1].attributes[match.group("call")] = match.group("cargs")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


class Cell:
    def __init__(self, name, group, time_unit, cap_unit, templates):
        self.name = name
        self.sequential = bool(group.each("ff") or group.each("latch"))
        self.directions = {}
        self.capacitance = {}
        self.resistance = {}
        for pin in group.each("pin") + [bit for bus in group.each("bus") for bit in bus.each("pin")] + group.each("bus"):
            direction = pin.attributes.get("direction", "")
            self.directions[pin.name] = direction
            if "capacitance" in pin.attributes:
                self.capacitance[pin.name] = float(pin.attributes["capacitance"]) * cap_unit
            # Take the steepest delay slope over load as the holding resistance
            if direction == "output":
                slopes = [self.slope(table, templates) for timing in pin.each("timing")
                          for table in timing.groups if table.kind in ("cell_rise", "cell_fall")]
                slopes = [slope for slope in slopes if slope is not None]
                if slopes:
                    self.resistance[pin.name] = max(slopes) * time_unit / cap_unit

    @staticmethod
    def slope(table, templates):
        variables = templates.get(table.name, ())
        first = numbers(table.attributes.get("index_1", ""))
        second = numbers(table.attributes.get("index_2", ""))
        values = numbers(table.attributes.get("values", ""))
        if not first or not second or len(values) != len(first) * len(second):
            return None
        rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
        if variables and variables[0] == "total_output_net_capacitance":
            loads, rows = first, [list(column) for column in zip(*rows)]
        else:
            loads = second
        mean_load = sum(loads) / len(loads)
        spread = sum((load - mean_load) ** 2 for load in loads)
        best = None
        for row in rows:
            mean_delay = sum(row) / len(row)
            slope = sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, row)) / spread
            best = slope if best is None else max(best, slope)
        return best

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        return self.directions.get(pin.split("[")[0], "")

    def pin_capacitance(self, pin):
        if pin in self.capacitance:
            return self.capacitance[pin]
        return self.capacitance.get(pin.split("[")[0], 0.0)


class Library:
    def __init__(self, extra):
        self.cells = {}
        self.files = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/*_SS_*")) + sorted(glob.glob(f"{PLATFORM}/lib/NLDM/fake*.lib"))
        self.files += [path for path in extra if path]
        for path in extra:
            if path and not os.path.isfile(path):
                raise ScreenError(f"{path} does not exist")
        if not self.files:
            raise ScreenError(f"no SS Liberty under {PLATFORM}/lib/NLDM")

    def load(self, masters):
        wanted = set(masters) - set(self.cells)
        if not wanted:
            return
        for path in self.files:
            flavour = re.search(r"_(LVT|RVT|SLVT|SRAM)_", os.path.basename(path))
            suffix = {"LVT": "_L", "RVT": "_R", "SLVT": "_SL", "SRAM": "_SRAM"}.get(flavour.group(1)) if flavour else None
            if suffix and not any(name.endswith(suffix) for name in wanted):
                continue
            # Read the header and only the wanted cells
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w\.]+)"?\s*\)', text)]
            if not starts or not any(name in wanted for _, name in starts):
                continue
            header = liberty_groups(text[:starts[0][0]].split("{", 1)[1], path)
            time_unit = self.unit(header.attributes.get("time_unit", "1ns"), {"ps": 1e-12, "ns": 1e-9})
            cap = numbers(header.attributes.get("capacitive_load_unit", "1"))[0]
            cap_unit = cap * (1e-12 if "pf" in header.attributes.get("capacitive_load_unit", "").lower() else 1e-15)
            templates = {}
            for template in header.each("lu_table_template"):
                templates[template.name] = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
            for position, (offset, name) in enumerate(starts):
                if name not in wanted or name in self.cells:
                    continue
                stop = starts[position + 1][0] if position + 1 < len(starts) else len(text)
                block = text[offset:stop]
                # The last cell's block also holds the library's closing brace
                block = block[:block.rfind("}")] if position + 1 == len(starts) else block
                group = liberty_groups(block, path)
                cells = group.each("cell")
                if not cells:
                    raise ScreenError(f"{path}: cannot read cell {name}")
                self.cells[name] = Cell(name, cells[0], time_unit, cap_unit, templates)
            say(f"read {os.path.basename(path)}")
            if wanted <= set(self.cells):
                break
        missing = sorted(set(masters) - set(self.cells))
        if missing:
            raise ScreenError(f"no Liberty cell for {', '.join(missing[:5])}")

    @staticmethod
    def unit(text, scales):
        match = re.match(r'"?\s*([\d.]+)\s*(\w+)', text)
        return float(match.group(1)) * scales[match.group(2).lower()]


# Level: layout, parasitics and cells together

class Level:
    def __init__(self, name, def_path, spef_path, library):
        self.name = name
        say(f"{name}: reading {def_path}")
        started = time.time()
        self.layout = Layout(def_path)
        say(f"{name}: {len(self.layout.nets)} nets, {len(self.layout.components)} components in {time.time() - started:.0f} s")
        say(f"{name}: reading {spef_path}")
        started = time.time()
        self.parasitics = Parasitics(spef_path)
        say(f"{name}: {len(self.parasitics.total)} parasitic nets in {time.time() - started:.0f} s")
        started = time.time()
        self.runs = self.layout.runs()
        say(f"{name}: {len(self.runs)} adjacent-track net pairs in {time.time() - started:.0f} s")
        steps = ", ".join(f"{layer} {'horizontal' if axis == 'Y' else 'vertical'} {step}"
                          for (layer, axis), step in sorted(self.layout.steps.items()))
        say(f"{name}: track steps in DEF units: {steps}")
        self.best = {}
        # Keep each net's longest run
        for (first, second, layer), length in self.runs.items():
            for net, other in ((first, second), (second, first)):
                if length > self.best.get(net, (0.0,))[0]:
                    self.best[net] = (length, other, layer)
        self.library = library
        library.load({self.layout.components[owner] for connections in self.layout.connections
                      for owner, _ in connections if owner in self.layout.components})
        self.pins = self.layout.pins_of()
        self.slice_pins = {}

    def cell(self, owner):
        master = self.layout.components.get(owner)
        if master is None:
            raise ScreenError(f"{self.name}: {owner} is not among the components")
        if master not in self.library.cells:
            self.library.load([master])
        return self.library.cells[master]

    def direction(self, owner, pin):
        if owner == "PIN":
            return {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(self.layout.ports.get(pin), "")
        master = self.layout.components.get(owner)
        if master in self.slice_pins:
            return {"INPUT": "input", "OUTPUT": "output"}.get(self.slice_pins[master].get(pin), "")
        return self.cell(owner).direction(pin)

    def drivers(self, net):
        found = []
        for owner, pin in self.layout.connections[net]:
            direction = self.direction(owner, pin)
            if owner == "PIN" and direction == "input" or owner != "PIN" and direction == "output":
                found.append((owner, pin))
        return found

    def pin_capacitance(self, net):
        total = 0.0
        for owner, pin in self.layout.connections[net]:
            if owner != "PIN":
                total += self.cell(owner).pin_capacitance(pin)
        return total

    def metrics(self, net):
        name = self.layout.nets[net]
        if name not in self.parasitics.total:
            raise ScreenError(f"{self.name}: {name} is not in the SPEF")
        coupling = self.parasitics.coupling[name]
        total = self.parasitics.ground[name] + coupling + self.pin_capacitance(net)
        length, other, layer = self.best.get(net, (0.0, None, ""))
        return {"net": name, "total": total, "coupling": coupling, "share": coupling / total if total else 0.0,
                "run": length, "neighbour": self.layout.nets[other] if other is not None else "", "layer": layer}

    def adjacent_capacitance(self):
        """Coupling per um of adjacent-track run, per layer, from pairs that share one layer"""
        layers = {}
        for (first, second, layer), length in self.runs.items():
            layers.setdefault((first, second), []).append((layer, length))
        ratios = {}
        for (first, second), layer_runs in layers.items():
            if len(layer_runs) != 1 or layer_runs[0][1] < MIN_RUN_UM:
                continue
            layer, length = layer_runs[0]
            capacitance = self.parasitics.between(self.layout.nets[first], self.layout.nets[second])
            if capacitance > 0:
                ratios.setdefault(layer, []).append(capacitance / length)
        return ratios


# Victim selection

def forward(level, nets):
    """Nets reached through repeaters from the given nets"""
    found = list(nets)
    seen = set(nets)
    while nets:
        reached = []
        for net in nets:
            for owner, pin in level.layout.connections[net]:
                if owner == "PIN" or not level.layout.components.get(owner, "").startswith(REPEATERS):
                    continue
                if level.direction(owner, pin) != "input":
                    continue
                for other_pin, other in level.pins[owner].items():
                    if other not in seen and level.direction(owner, other_pin) == "output":
                        seen.add(other)
                        reached.append(other)
        found += reached
        nets = reached
    return found


def backward(level, nets):
    """Nets that feed the given nets through repeaters"""
    found = list(nets)
    seen = set(nets)
    while nets:
        reached = []
        for net in nets:
            for owner, pin in level.drivers(net):
                if owner == "PIN" or not level.layout.components.get(owner, "").startswith(REPEATERS):
                    continue
                for other_pin, other in level.pins[owner].items():
                    if other not in seen and level.direction(owner, other_pin) == "input":
                        seen.add(other)
                        reached.append(other)
        found += reached
        nets = reached
    return found


def port_nets(level, names):
    found = []
    for net, connections in enumerate(level.layout.connections):
        if any(owner == "PIN" and pin in names for owner, pin in connections):
            found.append(net)
    return found


def nets_at(level, test):
    found = set()
    for net, connections in enumerate(level.layout.connections):
        for owner, pin in connections:
            if owner != "PIN" and test(owner, level.layout.components.get(owner, ""), pin):
                found.add(net)
    return sorted(found)


def flop_outputs(level, pattern):
    found = []
    for owner, master in level.layout.components.items():
        if not pattern(owner) or owner not in level.pins:
            continue
        if level.cell(owner).sequential:
            found += [net for pin, net in level.pins[owner].items() if level.direction(owner, pin) == "output"]
    return found


def icg_nets(level):
    cells = sum(1 for master in level.layout.components.values() if master.startswith("ICG"))
    nets = nets_at(level, lambda owner, master, pin: master.startswith("ICG") and pin in ("ENA", "SE"))
    return cells, nets


def top_groups(level, slice_layout):
    ports = [port for port in TOP_PORTS if port in level.layout.ports]
    say(f"top: ports {', '.join(ports)}; not ports: {', '.join(sorted(set(TOP_PORTS) - set(ports))) or 'none'}")
    slices = lambda master: master == slice_layout.design
    groups = {}

    # Reset ports, reset registers and slice resets
    groups["reset"] = forward(level, port_nets(level, {"rst_n", "presetn"}))
    groups["reset"] += backward(level, port_nets(level, {"core_rst_n"}))
    groups["reset"] += forward(level, flop_outputs(level, lambda owner: owner.startswith("u_reset.")))
    groups["reset"] += backward(level, nets_at(level, lambda owner, master, pin: slices(master) and pin == "rst_n"))

    # Scan and test ports
    groups["scan and test"] = forward(level, port_nets(level, {"scan_en", "test_mode"}))

    # Clock-gate enables
    # The top gates no clock of its own, so an empty group there only fails when the top has ICG cells.
    cells, nets = icg_nets(level)
    if cells:
        groups["clock-gate enable"] = backward(level, nets)
    else:
        say("top: no ICG cell among the components, so no clock-gate group at the top")

    # CSR lines into the slices
    csr_pins = {pin for pin, direction in slice_layout.ports.items() if pin.startswith("csr_") and direction == "INPUT"}
    groups["CSR write"] = backward(level, nets_at(level, lambda owner, master, pin: slices(master) and pin in csr_pins))
    return groups


def slice_groups(level):
    ports = [port for port in SLICE_PORTS if port in level.layout.ports]
    say(f"slice: ports {', '.join(ports)}; not ports: {', '.join(sorted(set(SLICE_PORTS) - set(ports))) or 'none'}")
    groups = {}

    # Reset port and reset registers
    groups["reset"] = forward(level, port_nets(level, {"rst_n"}))
    groups["reset"] += forward(level, flop_outputs(level, lambda owner: RESET_FLOP.search(owner) is not None))

    # Scan and test ports
    groups["scan and test"] = forward(level, port_nets(level, {"scan_en", "test_mode"}))

    # Clock-gate enables
    cells, nets = icg_nets(level)
    say(f"slice: {cells} ICG cells")
    groups["clock-gate enable"] = backward(level, nets)

    # Group-table write lines
    if RAM_INSTANCE not in level.layout.components:
        raise ScreenError(f"slice: no {RAM_INSTANCE} among the components")
    ram_pins = [pin for pin in level.pins.get(RAM_INSTANCE, {})
                if pin not in RAM_NOT_WRITE and level.direction(RAM_INSTANCE, pin) == "input"]
    say(f"slice: {len(ram_pins)} write-side pins on {RAM_INSTANCE} ({level.layout.components[RAM_INSTANCE]})")
    groups["group-table write"] = backward(level, [level.pins[RAM_INSTANCE][pin] for pin in ram_pins])

    # CSR input ports
    csr_ports = {port for port, direction in level.layout.ports.items() if port.startswith("csr_") and direction == "INPUT"}
    groups["CSR write"] = forward(level, port_nets(level, csr_ports))
    return groups


# Screen

def holding_resistance(level, net):
    drivers = level.drivers(net)
    if len(drivers) != 1:
        raise ScreenError(f"{level.name}: {level.layout.nets[net]} has {len(drivers)} drivers")
    owner, pin = drivers[0]
    # A port is held by the SDC's driving cell
    if owner == "PIN":
        cell, driver = level.library.cells[DRIVING_CELL], f"port {pin} ({DRIVING_CELL})"
        pin = "Y"
    else:
        cell, driver = level.cell(owner), f"{owner}/{pin} ({level.layout.components[owner]})"
    if pin not in cell.resistance:
        raise ScreenError(f"{level.name}: no delay table for {cell.name}/{pin}, the driver of {level.layout.nets[net]}")
    return cell.resistance[pin], driver


def fastest_edge(paths):
    edge = None
    line = re.compile(r"^\s*\d+\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)")
    for path in paths:
        if not os.path.isfile(path):
            raise ScreenError(f"{path} does not exist")
        count = 0
        for text in open(path):
            match = line.match(text)
            if match:
                count += 1
                slew = float(match.group(1))
                if edge is None or slew < edge[0]:
                    edge = (slew, match.group(2), path)
        if not count:
            raise ScreenError(f"{path} has no path with a slew column")
    return edge


def screen(args):
    started = time.time()
    for path in (args.top_def, args.top_spef, args.slice_def, args.slice_spef, args.slice_liberty):
        if not os.path.isfile(path):
            raise ScreenError(f"{path} does not exist")
    edge_s = args.edge * 1e-12

    # Check the aggressor edge against the reports
    if args.timing:
        slew, where, path = fastest_edge(args.timing)
        say(f"fastest edge in the timing reports: {slew:.1f} ps at {where} ({os.path.basename(path)})")
        if slew < args.edge:
            raise ScreenError(f"the timing reports hold a {slew:.1f} ps edge, faster than the {args.edge:.1f} ps aggressor edge of the screen")
    else:
        say("no FF timing report given, so the aggressor edge is not checked against one")

    # Read both levels
    library = Library([args.slice_liberty])
    library.load([DRIVING_CELL])
    slice_level = Level("slice", args.slice_def, args.slice_spef, library)
    top_level = Level("top", args.top_def, args.top_spef, library)
    top_level.slice_pins = {slice_level.layout.design: dict(slice_level.layout.ports)}

    # Derive coupling per um of adjacent run
    # Both levels share the stack and the extraction rules, so their pairs are pooled per layer.
    ratios = {}
    for level in (slice_level, top_level):
        for layer, values in level.adjacent_capacitance().items():
            ratios.setdefault(layer, []).extend(values)
    adjacent = {}
    say("coupling per um of adjacent-track run (median over pairs that share only that layer, runs of 1 um or more):")
    for layer in sorted(ratios):
        values = ratios[layer]
        if len(values) >= MIN_PAIRS:
            adjacent[layer] = statistics.median(values)
            say(f"  {layer}: {adjacent[layer] * 1e15 * 1000:.3f} aF/um over {len(values)} pairs")
        else:
            say(f"  {layer}: {len(values)} pairs, too few to derive")

    # Select victims per level
    selections = []
    for level, groups in ((top_level, top_groups(top_level, slice_level.layout)), (slice_level, slice_groups(slice_level))):
        for group, nets in groups.items():
            unique = sorted(set(net for net in nets if level.layout.signal(net)))
            say(f"{level.name}: {group}: {len(unique)} nets")
            if not unique:
                raise ScreenError(f"{level.name} group '{group}' selects no net")
            selections.append((level, group, unique))

    # Judge every victim
    rows = []
    failures = set()
    alone_failures = set()
    summary = []
    for level, group, nets in selections:
        worst_share = (0.0, "")
        worst_ratio = (0.0, "")
        for net in nets:
            figures = level.metrics(net)
            resistance, driver = holding_resistance(level, net)
            layer = figures["layer"]
            if figures["run"] > 0:
                if layer not in adjacent:
                    raise ScreenError(f"no coupling per um for {layer}, the layer of {figures['net']}'s longest run")
                limit = PEAK_MAX * edge_s / (resistance * adjacent[layer])
            else:
                limit = float("inf")
            failed = figures["share"] > SHARE_MAX and figures["run"] > limit
            if failed:
                failures.add((level.name, figures["net"]))
            ratio = figures["run"] / limit if limit != float("inf") else 0.0
            alone = adjacent.get(layer, 0.0) * figures["run"] / figures["total"] if figures["total"] else 0.0
            if failed and alone > SHARE_MAX:
                alone_failures.add((level.name, figures["net"]))
            worst_share = max(worst_share, (figures["share"], figures["net"]))
            worst_ratio = max(worst_ratio, (ratio, figures["net"]))
            rows.append([group, figures["net"], level.name, f"{figures['share']:.3f}", f"{figures['run']:.2f}",
                         figures["neighbour"], layer, f"{resistance:.0f}", driver,
                         f"{limit:.2f}" if limit != float("inf") else "", f"{figures['total'] * 1e15:.3f}",
                         f"{figures['coupling'] * 1e15:.3f}", f"{alone:.3f}", "FAIL" if failed else "pass"])
        summary.append((level.name, group, len(nets), worst_share, worst_ratio))

    # Write the victims
    if args.csv:
        os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
        with open(args.csv, "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(["group", "net", "level", "share", "run_um", "neighbour", "layer", "holding_ohm", "driver",
                             "run_limit_um", "total_fF", "coupling_fF", "neighbour_share", "verdict"])
            writer.writerows(rows)
        say(f"wrote {len(rows)} victims to {args.csv}")

    # Print failures and summary
    for row in rows:
        if row[-1] == "FAIL":
            say(f"FAIL {row[2]} {row[0]}: {row[1]} share {row[3]}, run {row[4]} um beside {row[5]} on {row[6]}, "
                f"limit {row[9]} um with {row[7]} ohm from {row[8]}")
    say(f"{'level':6} {'group':18} {'nets':>5} {'worst share':>12}  {'net':30} {'worst run/limit':>16}  net")
    for name, group, count, (share, share_net), (ratio, ratio_net) in summary:
        say(f"{name:6} {group:18} {count:5d} {share:12.3f}  {share_net:30} {ratio:16.3f}  {ratio_net}")
    if failures:
        say(f"{len(alone_failures)} of the failing nets are over the share limit with their longest neighbour alone")
    say(f"share limit {SHARE_MAX}, aggressor edge {args.edge:.1f} ps, finished in {time.time() - started:.0f} s")
    if failures:
        print(f"coupling_screen: FAIL {len(failures)} nets")
        return 1
    print("coupling_screen: PASS")
    return 0


def metrics(args):
    started = time.time()
    if not os.path.isfile(args.nets):
        raise ScreenError(f"{args.nets} does not exist")
    names = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    if not names:
        raise ScreenError(f"{args.nets} names no net")
    wanted = {"top": [], "slice": []}
    for name in names:
        match = SLICE_INSTANCE.match(name)
        wanted["slice" if match else "top"].append((name, plain(match.group(2)) if match else plain(name)))
    # Read the slice first, since the top needs its pins
    library = Library([args.slice_liberty])
    levels = {"slice": Level("slice", args.slice_def, args.slice_spef, library)}
    if wanted["top"]:
        levels["top"] = Level("top", args.top_def, args.top_spef, library)
        levels["top"].slice_pins = {levels["slice"].layout.design: dict(levels["slice"].layout.ports)}
    rows = []
    for level_name in ("top", "slice"):
        for given, name in wanted[level_name]:
            level = levels[level_name]
            if name not in level.layout.index:
                master = level.layout.components.get(name)
                kind = f", it is an instance of {master}" if master else ""
                raise ScreenError(f"{given} is not a net of the {level_name} DEF{kind}")
            figures = level.metrics(level.layout.index[name])
            rows.append([given, level_name, f"{figures['total'] * 1e15:.3f}", f"{figures['coupling'] * 1e15:.3f}",
                         f"{figures['share']:.3f}", f"{figures['run']:.2f}", figures["neighbour"], figures["layer"]])
    header = ["net", "level", "total_fF (wire ground, coupling and SS Liberty pin capacitance)", "coupling_fF",
              "coupled_share", "longest_run_um", "neighbour", "layer"]
    output = open(args.out, "w", newline="") if args.out else sys.stdout
    writer = csv.writer(output)
    writer.writerow(header)
    writer.writerows(rows)
    if args.out:
        output.close()
        say(f"wrote {len(rows)} nets to {args.out}")
    say(f"finished in {time.time() - started:.0f} s")
    return 0


def selftest(args):
    common = os.path.join(args.cases, "common")
    cases = sorted(path for path in glob.glob(os.path.join(args.cases, "*")) if os.path.isdir(path) and path != common)
    if not cases:
        print(f"coupling_selftest: FAIL no case under {args.cases}")
        return 1
    failed = 0
    for case in cases:
        name = os.path.basename(case)
        # Take each input from the case, else from the cases' common folder
        def input_file(file_name):
            own = os.path.join(case, file_name)
            return own if os.path.exists(own) else os.path.join(common, file_name)
        expect = os.path.join(case, "expect")
        if not os.path.isfile(expect):
            print(f"coupling_selftest: case {name} has no expect file")
            failed += 1
            continue
        expected = open(expect).read().strip()
        say(f"case {name}, expecting '{expected}'")
        case_args = argparse.Namespace(
            top_def=input_file("mre_top.def"), top_spef=input_file("mre_top.spef"),
            slice_def=input_file("mre_slice.def"), slice_spef=input_file("mre_slice.spef"),
            slice_liberty=input_file("mre_slice_SS.lib"), edge=EDGE_PS, timing=[], csv=None)
        status, last = run_screen(case_args)
        matched = last.startswith(expected) and (status == 0) == (expected == "coupling_screen: PASS")
        print(f"coupling_selftest: case {name} ended '{last}' with exit {status}, "
              f"{'as expected' if matched else 'NOT as expected'}")
        failed += not matched
    print("coupling_selftest: PASS" if not failed else f"coupling_selftest: FAIL {failed} cases")
    return 1 if failed else 0


def run_screen(args):
    buffer = io.StringIO()
    with contextlib.redirect_stdout(buffer):
        try:
            status = screen(args)
        except ScreenError as error:
            print(f"coupling_screen: FAIL cannot run, {error}")
            status = 1
        except Exception as error:
            print(f"coupling_screen: FAIL cannot run, {type(error).__name__}: {error}")
            status = 1
    text = buffer.getvalue()
    sys.stdout.write(text)
    return status, text.strip().splitlines()[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("metrics", "screen"):
        command = commands.add_parser(name)
        command.add_argument("--top-def", default="build/mre_top/final/mre_top.def")
        command.add_argument("--top-spef", default="build/mre_top/final/mre_top.spef")
        command.add_argument("--slice-def", default="build/mre_slice/final/mre_slice.def")
        command.add_argument("--slice-spef", default="build/mre_slice/final/mre_slice.spef")
        command.add_argument("--slice-liberty", default="build/mre_slice/views/mre_slice_SS.lib",
                             help="the slice's SS timing view, for the pin capacitance of the slices at the top")
    commands.choices["metrics"].add_argument("--nets", required=True, help="file with one net name a line")
    commands.choices["metrics"].add_argument("--out", help="CSV file, else standard output")
    commands.choices["screen"].add_argument("--edge", type=float, default=EDGE_PS, help="fastest aggressor edge, ps")
    commands.choices["screen"].add_argument(
        "--timing", nargs="*", default=[f"build/{design}/final/timing_{mode}_ff.rpt"
                                        for design in ("mre_top", "mre_slice") for mode in ("func", "shift")],
        help="FF timing reports whose fastest edge must not be faster than --edge")
    commands.choices["screen"].add_argument("--csv", default="build/checks/coupling/victims.csv", help="CSV of all victims")
    commands.add_parser("selftest").add_argument("cases")
    args = parser.parse_args()
    if args.command == "selftest":
        return selftest(args)
    try:
        return screen(args) if args.command == "screen" else metrics(args)
    except ScreenError as error:
        print(f"coupling_{args.command}: FAIL cannot run, {error}")
        return 1
    except Exception as error:
        traceback.print_exc()
        print(f"coupling_{args.command}: FAIL cannot run, {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
