#!/usr/bin/env python3
# Functional ECO onto spare cells

import argparse
import gzip
import importlib.util
import math
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netlist import read_def, read_verilog  # noqa: E402

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def read_liberty(paths):
    """Pin directions and output functions of the standard cells"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            pins = {}
            pin_starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body)]
            for (pin_start, pin), (pin_end, _) in zip(pin_starts, pin_starts[1:] + [(len(body), None)]):
                pin_body = body[pin_start:pin_end].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            cells[name] = pins
    return cells


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    # Constants stand for every simulated state at once
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    return compile(text, "function", "eval")


class Design:
    """The base netlist, simulated on random register states and inputs"""

    def __init__(self, netlist, liberty, def_file, seed=7, sparse=()):
        modules = read_verilog(netlist)
        top = [module for module in modules.values() if module.instances][-1]
        self.module = top
        self.cells = liberty
        self.generator = random.Random(seed)
        self.drivers = {}
        self.loads = defaultdict(list)
        self.state = {}
        self.registers = {}
        for instance in top.instances.values():
            pins = self.cells.get(instance.master, {})
            for pin, bits in instance.pins.items():
                for bit in bits:
                    if not pins:
                        raise SystemExit(f"eco_map: FAIL no Liberty view of {instance.master}")
                    direction = pins.get(pin, ("input", None))[0]
                    if direction == "output":
                        self.drivers[bit] = (instance, pin)
                    else:
                        self.loads[bit].append((instance, pin))
            if re.match(r"^(SDF|DFF)", instance.master):
                sparse_bit = any(instance.name.startswith(prefix) for prefix in sparse)
                self.state[instance.name] = self.random() & self.random() & self.random() if sparse_bit else self.random()
                self.registers[re.sub(r"\$.*$", "", instance.name)] = instance.name
        self.value = {}
        self.sources = {}
        for name in top.all_port_bits("input"):
            self.value[name] = self.random()
        for left, right in top.assigns:
            self.alias(left, right)
        self.functions = {}
        for master, pins in self.cells.items():
            for pin, (direction, function) in pins.items():
                if direction == "output" and function and function not in ("IQN", "IQ"):
                    self.functions[(master, pin)] = python_function(function)
        design = read_def(def_file)
        self.units = design["units"]
        self.places = {name: (int(place[1]) / self.units, int(place[2]) / self.units)
                       for name, (_, place) in design["components"].items() if place}
        self.masters = {name: master for name, (master, _) in design["components"].items()}

    def random(self):
        return self.generator.getrandbits(WIDTH)

    def source(self, net):
        """A free input of the logic (a block's output, an undriven net), fixed once drawn"""
        if net not in self.sources:
            self.sources[net] = self.random()
        return self.sources[net]

    def alias(self, left, right):
        self.drivers.setdefault(left, ("assign", right))

    def signal(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        steps = 0
        while stack:
            steps += 1
            if steps > 20 * len(self.drivers) + 1000:
                raise SystemExit(f"eco_map: FAIL a combinational loop near {stack[-1]}")
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            value, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
            else:
                self.value[current] = value
                stack.pop()
        return self.value[net]

    def evaluate(self, net):
        if net in ("1'b0", "1'h0", "0"):
            return 0, []
        if net in ("1'b1", "1'h1", "1"):
            return MASK, []
        driver = self.drivers.get(net)
        if driver is None:
            return self.source(net), []
        instance, pin = driver
        if instance == "assign":
            if pin in self.value:
                return self.value[pin], []
            return None, [pin]
        if instance.name in self.state:
            return ~self.state[instance.name] & MASK, []
        function = self.functions.get((instance.master, pin))
        if function is None:
            if instance.master.startswith("TIEHI"):
                return MASK, []
            if instance.master.startswith("TIELO"):
                return 0, []
            return self.source(net), []
        inputs = {}
        missing = []
        directions = self.cells[instance.master]
        for name, bits in instance.pins.items():
            if not bits or directions.get(name, ("input",))[0] == "output":
                continue
            bit = bits[0]
            if bit in self.value:
                inputs[name] = self.value[bit]
            else:
                missing.append(bit)
        if missing:
            return None, missing
        return eval(function, {"MASK": MASK}, inputs) & MASK, []

    def register(self, name):
        return self.state[self.registers[name]]

    def port(self, name):
        return self.value[name]

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance].pins.get(pin, [])
        return bits[0] if bits else None


class Patch:
    """New gates on spares, and the base pins moved onto them"""

    def __init__(self, design, spares):
        self.design = design
        self.free = defaultdict(list)
        for name, kind in spares.items():
            if name in design.places:
                self.free[kind].append(name)
        self.gates = []
        self.moves = []
        self.found = {}
        self.index = {}
        self.skipped = []

    def build_index(self):
        for net in list(self.design.drivers):
            self.design.signal(net)
        for net, value in self.design.value.items():
            if self.design.drivers.get(net) and self.design.drivers[net][0] != "assign":
                self.index.setdefault(value, []).append(net)

    def find(self, label, value, polarity=None):
        """A base net equal to value, or to its complement: (net, inverted)"""
        if not self.index:
            self.build_index()
        for inverted, wanted in ((False, value), (True, ~value & MASK)):
            if polarity is not None and inverted != polarity:
                continue
            nets = self.index.get(wanted, [])
            if nets:
                roots = [net for net in nets if not self.is_repeater_output(net)] or nets
                self.found[label] = (roots[0], inverted, nets)
                return ("net", roots[0], inverted)
        return None

    def is_repeater_output(self, net):
        driver = self.design.drivers.get(net)
        return driver and driver[0] != "assign" and re.match(r"^(BUF|HB)", driver[0].master)

    def gate(self, choices, near=None, label="", first=False, spare=None):
        """A new gate as one of several spare kinds: [(kind, {pin: signal}), ...].
        Gates marked first are placed before the others, nearest their anchors."""
        handle = ("gate", len(self.gates))
        self.gates.append({"choices": choices, "near": near, "label": label, "spare": None,
                           "kind": None, "pins": None, "output": None, "first": first})
        if spare:
            kind, pins = choices[0]
            self.take(kind, spare)
            distance = math.dist(self.design.places[near[0]], self.design.places[spare]) if near else 0.0
            self.gates[-1].update(spare=spare, kind=kind, pins=pins, output=OUTPUTS[kind], distance=distance)
        return handle

    def claim(self, kind, point):
        """Take the free spare of a kind nearest to a point now: (name, distance)"""
        if not self.free[kind]:
            return None, float("inf")
        name = min(self.free[kind], key=lambda spare: math.dist(point, self.design.places[spare]))
        return name, math.dist(point, self.design.places[name])

    def take(self, kind, name):
        self.free[kind].remove(name)

    def move(self, instance, pin, signal):
        self.moves.append((instance, pin, signal))

    def move_loads(self, net, signal, keep=()):
        for instance, pin in list(self.design.loads.get(net, [])):
            if instance.name in keep:
                continue
            self.moves.append((instance.name, pin, signal))

    def anchor(self, gate):
        points = [self.design.places[name] for name in gate["near"] or [] if name in self.design.places]
        if points:
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        signals = {signal for _, pins in gate["choices"] for signal in pins.values()}
        for signal in signals:
            if signal[0] == "gate" and self.gates[signal[1]]["spare"]:
                points.append(self.design.places[self.gates[signal[1]]["spare"]])
            elif signal[0] == "net":
                driver = self.design.drivers.get(signal[1])
                if driver and driver[0] != "assign" and driver[0].name in self.design.places:
                    points.append(self.design.places[driver[0].name])
                for instance, _ in self.design.loads.get(signal[1], [])[:4]:
                    if instance.name in self.design.places:
                        points.append(self.design.places[instance.name])
        for instance, pin, target in self.moves:
            if target == ("gate", self.gates.index(gate)) and instance in self.design.places:
                points.append(self.design.places[instance])
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def assign(self):
        for gate in sorted(self.gates, key=lambda gate: not gate["first"]):
            if gate["spare"]:
                continue
            point = self.anchor(gate)
            best = None
            for kind, pins in gate["choices"]:
                for name in self.free[kind]:
                    distance = 0.0 if point is None else math.dist(point, self.design.places[name])
                    if best is None or distance < best[0]:
                        best = (distance, kind, pins, name)
            if best is None:
                raise SystemExit(f"eco_map: FAIL no free spare for {gate['label']}")
            distance, kind, pins, name = best
            self.free[kind].remove(name)
            gate.update(spare=name, kind=kind, pins=pins, output=OUTPUTS[kind], distance=distance)


    def repeat(self, length, prefix="", halfway=False, weak=False):
        """Give each new net that spans more than length (um) from its driver a
        strong buffer at the centre of its loads, or half-way there, which then
        drives them. With weak, a net driven by any kind but a strong buffer is
        measured by the half perimeter of the box round its driver and loads,
        which grows with its wire where it has several loads, and its repeater
        is the nearest free buffer within WEAK_REACH um of the driver."""
        loads = defaultdict(list)
        for index, gate in enumerate(self.gates):
            for pin, signal in gate["pins"].items():
                if signal[0] == "gate":
                    loads[signal[1]].append(("gate", index, pin))
        for instance, pin, signal in self.moves:
            if signal[0] == "gate":
                loads[signal[1]].append(("base", instance, pin))
        added = []
        for index in range(len(self.gates)):
            if not loads[index] or not self.gates[index]["label"].startswith(prefix):
                continue
            driver = self.design.places[self.gates[index]["spare"]]
            points = [self.design.places[self.gates[item[1]]["spare"]] if item[0] == "gate" else self.design.places[item[1]]
                      for item in loads[index]]
            span = max(math.dist(driver, point) for point in points)
            if weak:
                if self.gates[index]["kind"] == "strong_buffer":
                    continue
                xs = [x for x, _ in points + [driver]]
                ys = [y for _, y in points + [driver]]
                span = max(xs) - min(xs) + max(ys) - min(ys)
            if span <= length:
                continue
            centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            if weak:
                # Beside the weak driver, which then sees a short wire, while
                # the repeater drives the long one
                centre = driver
            if halfway:
                centre = ((centre[0] + driver[0]) / 2, (centre[1] + driver[1]) / 2)
            # A strong buffer where one lies within a quarter of the span of
            # the repeater's place, else the nearer of a BUFx2 and an XOR2x2
            # whose other input stays on its tie-low (a buffer of drive x2)
            kind = "strong_buffer" if self.free["strong_buffer"] else "buffer"
            spare, distance = self.claim(kind, centre)
            reach = WEAK_REACH if weak else span / 4
            if spare is None or distance > reach:
                near = [(self.claim(other, centre), other) for other in ("buffer", "xor")]
                near = [((name, far), other) for (name, far), other in near if name and far <= reach]
                if near:
                    (spare, distance), kind = min(near, key=lambda item: item[0][1])
            if spare is None:
                continue
            if weak and distance > reach:
                # A repeater that far from its place would lengthen the net
                self.skipped.append(f"{self.gates[index]['label']} {span:.0f} um (the nearest free buffer is {distance:.0f} um off)")
                continue
            self.take(kind, spare)
            label = f"{self.gates[index]['label']}_repeated"
            while any(gate["label"] == label for gate in self.gates):
                label += "_again"
            self.gates.append({"choices": [(kind, {"A": ("gate", index)})], "near": None, "label": label, "first": False,
                               "spare": spare, "kind": kind, "pins": {"A": ("gate", index)}, "output": OUTPUTS[kind],
                               "distance": distance})
            repeater = ("gate", len(self.gates) - 1)
            for item in loads[index]:
                if item[0] == "gate":
                    self.gates[item[1]]["pins"][item[2]] = repeater
                else:
                    self.moves = [(name, pin, repeater if (name, pin) == (item[1], item[2]) else target)
                                  for name, pin, target in self.moves]
            added.append(f"{self.gates[index]['label']} {span:.0f} um")
        return added


# um from a weak driver within which its repeater must lie
WEAK_REACH = 20.0

OUTPUTS = {"flop": "QN", "tie_high": "H", "tie_low": "L"}
OUTPUTS = defaultdict(lambda: "Y", OUTPUTS)


def rewire(patch, new_nets):
    """Apply the gates and moves to the simulated netlist and simulate it again"""
    design = patch.design
    instances = design.module.instances
    for spare, net in tie_highs(patch).items():
        instances[spare].pins["H"] = [net]
        design.drivers[net] = (instances[spare], "H")
    for index, gate in enumerate(patch.gates):
        instance = instances[gate["spare"]]
        for pin, signal in gate["pins"].items():
            instance.pins[pin] = [net_of(patch, signal, new_nets, gate["spare"])]
        instance.pins[gate["output"]] = [new_nets[index]]
        design.drivers[new_nets[index]] = (instance, gate["output"])
    for name, pin, signal in patch.moves:
        instances[name].pins[pin] = [net_of(patch, signal, new_nets)]
    inputs = set(design.module.all_port_bits("input"))
    design.value = {net: value for net, value in design.value.items() if net in inputs}


def load_spares(path):
    spares = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("name,"):
                continue
            name, _, kind = line.split(",")[:3]
            spares[name] = kind
    return spares


def tie_high(spare):
    """The tie-high spare of a spare's cluster and the net that it drives"""
    cluster = re.match(r"^spare_(\d+)_", spare).group(1)
    return f"spare_{cluster}_tie_high_0", f"eco_tie_high_{cluster}"


def net_of(patch, signal, new_nets, spare=None):
    if signal[0] == "net":
        return signal[1]
    if signal[0] == "high":
        return tie_high(spare)[1]
    return new_nets[signal[1]]


def tie_highs(patch):
    """Each cluster's tie-high spare that a gate of the change needs"""
    found = {}
    for gate in patch.gates:
        if any(signal[0] == "high" for signal in gate["pins"].values()):
            spare, net = tie_high(gate["spare"])
            found[spare] = net
    return found


def main():
    parser = argparse.ArgumentParser(description="map a functional change onto spare cells of a routed netlist")
    parser.add_argument("--netlist", required=True, help="the base's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the base's final DEF")
    parser.add_argument("--spares", required=True, help="the base's spare map")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--change", required=True, help="Python file that describes the change")
    parser.add_argument("--exclude", help="spares not to use, one name a line, # for comments")
    parser.add_argument("--repeat", type=float, default=60.0, help="um of a new net's span beyond which it gets a repeater")
    parser.add_argument("--repeat-weak", type=float,
                        help="um of the half perimeter round a new net's driver and loads beyond which a net driven "
                             "by any kind but a strong buffer gets a repeater")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    spec = importlib.util.spec_from_file_location("change", args.change)
    change = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(change)
    design = Design(args.netlist, liberty, args.def_file, sparse=getattr(change, "SPARSE", ()))
    print(f"eco_map: {len(design.module.instances)} instances, {len(design.state)} registers read")
    spares = load_spares(args.spares)
    if args.exclude:
        excluded = {line.split()[0] for line in open(args.exclude) if line.strip() and not line.startswith("#")}
        spares = {name: kind for name, kind in spares.items() if name not in excluded}
        print(f"eco_map: {len(excluded)} spares left out ({args.exclude})")
    patch = Patch(design, spares)

    change.build(patch)
    for label, (net, inverted, nets) in sorted(patch.found.items()):
        print(f"eco_map: found {label} as {'~' if inverted else ''}{net}" + (f" ({len(nets)} nets)" if len(nets) > 1 else ""))
    labels = [gate["label"] for gate in patch.gates]
    if len(set(labels)) != len(labels):
        raise SystemExit(f"eco_map: FAIL gate labels repeat: {sorted({label for label in labels if labels.count(label) > 1})}")
    patch.assign()
    repeated = patch.repeat(args.repeat)
    for prefix, length in getattr(change, "REPEAT", {}).items():
        repeated += patch.repeat(length, prefix)
    print(f"eco_map: {len(repeated)} new nets over {args.repeat:g} um get a repeater: {', '.join(repeated)}")
    if args.repeat_weak is not None:
        repeated = patch.repeat(args.repeat_weak, weak=True)
        print(f"eco_map: {len(repeated)} new nets from weak drivers over {args.repeat_weak:g} um of half perimeter "
              f"get a repeater: {', '.join(repeated)}")
        if patch.skipped:
            print(f"eco_map: {len(patch.skipped)} such nets get none: {', '.join(patch.skipped)}")

    # Write the edits: new nets for the gate outputs, spare pins off their ties
    new_nets = {index: f"eco_{gate['label']}" for index, gate in enumerate(patch.gates)}
    used = []
    with open(f"{args.out}/edits.txt", "w") as edits:
        edits.write(f"# Edits of the change {args.change}, written by scripts/eco_map.py\n")
        for index, gate in enumerate(patch.gates):
            edits.write(f"net {new_nets[index]}\n")
        for spare, net in sorted(tie_highs(patch).items()):
            edits.write(f"net {net}\nconnect {spare} H {net}\n")
            used.append((spare, "tie high"))
        for index, gate in enumerate(patch.gates):
            spare = gate["spare"]
            used.append((spare, gate["label"]))
            edits.write(f"# {gate['label']}: {spare} ({design.masters[spare]})\n")
            for pin, signal in gate["pins"].items():
                if pin != "CLK":
                    edits.write(f"disconnect {spare} {pin}\n")
                edits.write(f"connect {spare} {pin} {net_of(patch, signal, new_nets, spare)}\n")
            edits.write(f"connect {spare} {gate['output']} {new_nets[index]}\n")
        for instance, pin, signal in patch.moves:
            edits.write(f"disconnect {instance} {pin}\n")
            edits.write(f"connect {instance} {pin} {net_of(patch, signal, new_nets)}\n")
    with open(f"{args.out}/used.txt", "w") as handle:
        handle.write("# Spares used by the change, written by scripts/eco_map.py\n")
        for spare, label in used:
            handle.write(f"{spare} {label}\n")
    # Simulate the patched netlist and compare the changed registers' next
    # states with the change's own terms
    before = {name: design.signal(design.pin_net(design.registers[name], "D")) for name in getattr(change, "WATCHED", [])}
    rewire(patch, new_nets)
    failures = change.check(patch, before)
    for failure in failures[:20]:
        print(f"eco_map: FAIL {failure}")
    if failures:
        print(f"eco_map: FAIL the patched netlist misses {len(failures)} next states")
    else:
        print("eco_map: the patched netlist gives every checked next state on "
              f"{WIDTH} random states")
    far = sorted((gate for gate in patch.gates if gate["distance"] > 30), key=lambda gate: -gate["distance"])
    print(f"eco_map: {len(far)} spares lie over 30 um from their anchors: " +
          ", ".join(f"{gate['label']} {gate['distance']:.0f}" for gate in far[:16]))
    farthest = max(patch.gates, key=lambda gate: gate["distance"])
    print(f"eco_map: the farthest spare, {farthest['spare']} for {farthest['label']}, is {farthest['distance']:.1f} um from its anchor")
    kinds = defaultdict(int)
    for gate in patch.gates:
        kinds[gate["kind"]] += 1
    print(f"eco_map: {len(patch.gates)} spares used ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}), "
          f"{len(patch.moves)} base pins moved")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
