"""Gate netlist, LEF and DEF reading for the project's checks"""

import glob
import gzip
import os
import re
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram|fakeregfile)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        return bits_of(name, self.ports[name][1])

    def all_port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                result += self.port_bits(name)
        return result


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    result = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            result.append(("id", escaped))
        elif word is not None:
            result.append(("id", word))
        elif constant is not None:
            result.append(("const", constant))
        elif number is not None:
            result.append(("num", number))
        else:
            result.append(("sym", symbol))
    return result


def constant_bits(text):
    size, value = re.match(r"(\d*)'[sS]?([bBoOdDhH].*)", text).groups()
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("eof", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{item[1]}' (token {self.position})")
        self.position += 1
        return item

    def skip_to(self, symbol):
        while self.peek()[1] != symbol:
            if self.peek()[0] == "eof":
                raise NetlistError(f"{self.path}: no '{symbol}' before the end")
            self.position += 1
        self.position += 1

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb


def expression_bits(reader, module):
    kind, value = reader.peek()
    if value == "{":
        reader.take()
        bits = []
        while True:
            bits += expression_bits(reader, module)
            if reader.peek()[1] == ",":
                reader.take()
                continue
            reader.take("}")
            return bits
    if kind == "const":
        reader.take()
        return constant_bits(value)
    if kind == "id":
        reader.take()
        if reader.peek()[1] == "[":
            reader.take()
            first = int(reader.take()[1])
            if reader.peek()[1] == ":":
                reader.take()
                second = int(reader.take()[1])
                reader.take("]")
                return bits_of(value, (first, second))
            reader.take("]")
            return [f"{value}[{first}]"]
        width = module.ports.get(value, (None, None))[1] if value in module.ports else module.wires.get(value)
        return bits_of(value, width)
    raise NetlistError(f"{reader.path}: cannot read the expression at '{value}' (token {reader.position})")


def read_verilog(path, modules=None):
    """Read the modules of a structural netlist; vector pins of known modules are split into bits"""
    modules = {} if modules is None else modules
    reader = Reader(tokens(open(path).read()), path)
    while reader.peek()[0] != "eof":
        if reader.peek()[1] != "module":
            raise NetlistError(f"{path}: '{reader.peek()[1]}' outside a module")
        reader.take()
        module = Module(reader.take()[1])
        if reader.peek()[1] == "(":
            reader.take()
            while reader.peek()[1] != ")":
                item = reader.take()
                if item[0] == "id":
                    module.port_order.append(item[1])
            reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            keyword = reader.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                reader.take()
                width = reader.range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take()[1]
                    if keyword == "wire":
                        if name not in module.ports:
                            module.wires[name] = width
                    else:
                        module.ports[name] = (keyword, width)
                    if reader.peek()[1] == ",":
                        reader.take()
                        continue
                    reader.take(";")
                    break
            elif keyword == "assign":
                reader.take()
                left = expression_bits(reader, module)
                reader.take("=")
                right = expression_bits(reader, module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif reader.peek()[0] == "id":
                master = reader.take()[1]
                if reader.peek()[1] == "#":
                    raise NetlistError(f"{path}: parameter override on {master}")
                instance = Instance(master, reader.take()[1])
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()[1]
                    reader.take("(")
                    bits = expression_bits(reader, module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    instance.pins[pin] = bits
                    if reader.peek()[1] == ",":
                        reader.take()
                reader.take(")")
                reader.take(";")
                module.instances[instance.name] = instance
            else:
                raise NetlistError(f"{path}: cannot read '{keyword}' in module {module.name}")
        reader.take("endmodule")
        modules[module.name] = module
    return modules


def read_lef(paths):
    """Pin directions, sizes and classes of the LEF macros"""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            cells[name] = {"pins": pins, "size": tuple(map(float, size.groups())) if size else None,
                           "class": kind.group(1) if kind else ""}
    return cells


def platform_lefs(flow_home):
    lef = os.path.join(flow_home, "platforms/asap7/lef")
    return sorted(glob.glob(os.path.join(lef, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(lef, "fake*.lef")))


def module_directions(module):
    directions = {}
    for name in module.port_order:
        direction, _ = module.ports[name]
        for bit in module.port_bits(name):
            directions[bit] = direction
        directions[name] = direction
    return directions


def instance_pin_bits(instance, modules):
    """Pin bits of an instance: a vector pin of a known module is split by its declaration"""
    result = {}
    sub = modules.get(instance.master)
    for pin, nets in instance.pins.items():
        if sub is not None and pin in sub.ports and sub.ports[pin][1] is not None:
            names = sub.port_bits(pin)
        elif len(nets) > 1:
            names = bits_of(pin, (len(nets) - 1, 0))
        else:
            names = [pin]
        if len(names) != len(nets):
            raise NetlistError(f"{instance.name}: pin {pin} has {len(nets)} nets for {len(names)} bits")
        result.update(zip(names, nets))
    return result


class Graph:
    """Connectivity of one module: each net's driver and loads"""

    def __init__(self, module, cells, modules):
        self.module = module
        self.modules = modules
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        for name in module.port_order:
            direction = module.ports[name][0]
            for bit in module.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[self.net(bit)].append(("port", bit))
        for instance in module.instances.values():
            master = instance.master
            if master in modules:
                directions = module_directions(modules[master])
            elif master in cells:
                directions = cells[master]["pins"]
            else:
                raise NetlistError(f"no LEF or module for {master} ({instance.name})")
            self.masters[instance.name] = master
            bits = instance_pin_bits(instance, modules)
            self.pins[instance.name] = {}
            for pin, net in bits.items():
                if pin not in directions:
                    raise NetlistError(f"{instance.name}: {master} has no pin {pin}")
                net = self.net(net)
                self.pins[instance.name][pin] = net
                if directions[pin] == "output":
                    self.driver[net] = (instance.name, pin)
                else:
                    self.loads[net].append((instance.name, pin))

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name


def read_def(path, routes=False):
    """Components, pins and nets of a DEF; with routes, the layers of each net's wires"""
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "layers": {}}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if die:
        design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise NetlistError(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            name = match.group(1).replace("\\", "")
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            design["components"][name] = (match.group(2), place.groups() if place else None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in re.split(r";\s*\n", section.group(1)):
            match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if match:
                direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
                layers = set(re.findall(r"\+\s+LAYER\s+(\S+)", entry))
                use = re.search(r"\+\s+USE\s+(\w+)", entry)
                design["pins"][match.group(1).replace("\\", "")] = {
                    "net": match.group(2).replace("\\", ""),
                    "direction": direction.group(1).lower() if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "layers": layers}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise NetlistError(f"{path}: no NETS section")
    for entry in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        head = entry.split("+", 1)[0]
        design["nets"][name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in
                                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if routes:
            design["layers"][name] = wire_lengths(entry[len(head):], design["units"])
    return design


def wire_lengths(wiring, units):
    """Wire length per layer of a net's routing, in um; a via alone counts as 0 on its layer"""
    lengths = {}
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", wiring)[1:]:
        statement = re.sub(r"RECT\s*\([^)]*\)", " ", statement)
        layer = statement.split()[0]
        total = 0
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            if previous is None:
                point = (int(x), int(y))
            else:
                point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
        lengths[layer] = lengths.get(layer, 0.0) + total / units
    return lengths
