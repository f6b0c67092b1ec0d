#!/usr/bin/env python3
"""Bus plan against the top's layout and the slice's"""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import documents  # noqa: E402
import netlist  # noqa: E402

BUS_HEADER = ("Bus", "Bits per slice", "From", "To", "Stations", "Layers", "Latency (cycles)")
SLICES = [f"u_slice{index}" for index in range(8)]
LOCAL_LAYERS = {"M1", "M2", "M3"}
NOT_BUSES = ("clk", "scan_en", "scan_in*", "scan_out*", "ing_*", "egr_*")
MAX_STATIONS = 4


class PlanError(Exception):
    pass


class Layout:
    """Connectivity of a DEF, with each pin's direction from the LEF"""

    def __init__(self, design, cells):
        self.design = design
        self.masters = {name: master for name, (master, _) in design["components"].items()}
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        unknown = set()
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    port = design["pins"].get(pin, {})
                    if port.get("direction") == "output":
                        self.loads[net].append(("port", pin))
                    else:
                        self.driver[net] = ("port", pin)
                    continue
                master = self.masters.get(instance)
                directions = cells.get(master, {}).get("pins")
                if directions is None or pin not in directions:
                    unknown.add(f"{master}/{pin}")
                    continue
                self.pins[instance][pin] = net
                if directions[pin] == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        if unknown:
            raise PlanError(f"no LEF direction for {', '.join(sorted(unknown)[:5])}")
        self.cells = cells

    def kind(self, instance):
        master = self.masters.get(instance, "")
        if netlist.FLOP.match(master):
            return "flop"
        if netlist.SEQUENTIAL.match(master) or self.cells.get(master, {}).get("class") == "BLOCK":
            return "block"
        if netlist.REPEATER.match(master):
            return "repeater"
        if master.startswith("TIE"):
            return "tie"
        return "logic"

    def outputs(self, instance):
        directions = self.cells[self.masters[instance]]["pins"]
        return [net for pin, net in self.pins[instance].items() if directions[pin] == "output"]

    def inputs(self, instance):
        directions = self.cells[self.masters[instance]]["pins"]
        return [net for pin, net in self.pins[instance].items() if directions[pin] != "output"]

    def forward(self, net):
        """Registers, ports and blocks reached from a net through combinational cells"""
        return self._walk([net], True)

    def backward(self, net):
        """Registers, ports and blocks that drive a net through combinational cells"""
        return self._walk([net], False)

    def _walk(self, start, forward):
        ends = set()
        repeaters = set()
        logic = set()
        nets = set()
        pending = list(start)
        while pending:
            net = pending.pop()
            if net in nets:
                continue
            nets.add(net)
            if forward:
                reached = self.loads.get(net, [])
            else:
                reached = [self.driver[net]] if net in self.driver else []
            for instance, pin in reached:
                if instance == "port":
                    ends.add(("port", pin))
                    continue
                kind = self.kind(instance)
                if kind in ("flop", "block"):
                    if forward and kind == "flop" and pin in ("SI", "SE", "CLK"):
                        continue
                    ends.add((kind, f"{instance}/{pin}" if kind == "block" else instance))
                elif kind == "tie":
                    ends.add(("tie", instance))
                else:
                    (repeaters if kind == "repeater" else logic).add(instance)
                    pending += self.outputs(instance) if forward else self.inputs(instance)
        return ends, repeaters, logic, nets


def hold_cells(layout, repeaters):
    """Buffers that hold repair inserted, and other repeaters that are delay cells"""
    inserted = {name for name in repeaters if name.startswith("hold")}
    delay = {name for name in repeaters - inserted if layout.masters.get(name, "").startswith("HB")}
    return len(inserted), len(delay)


def port_paths(layout, slice_layout):
    """Repeaters and hold cells between the top's ports and the slices' outer-edge pins"""
    counts = {}
    for name, pin in sorted(slice_layout.design["pins"].items()):
        base = re.sub(r"\[\d+\]$", "", name)
        if not (base.startswith("ing_") or base.startswith("egr_")):
            continue
        key = (base, pin["direction"])
        found = counts.setdefault(key, set())
        for instance in SLICES:
            net = layout.pins[instance].get(name)
            if net is None:
                continue
            _, repeaters, _, _ = layout.forward(net) if pin["direction"] == "output" else layout.backward(net)
            found |= repeaters
    return counts


def register_name(instance):
    """Register of a flop, without its bit and the synthesis suffix"""
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", instance)


def plan_registers(text):
    return [name for name, _ in documents.literals(text) if "." in name or name.endswith("_q")]


def read_plan(path):
    buses = []
    for row in documents.find_table(path, BUS_HEADER)[1:]:
        names, bits, start, end, stations, layers, latency = row
        patterns = [name for name, _ in documents.literals(names)]
        if not patterns:
            raise PlanError(f"bus row '{names}' names no port")
        number = re.match(r"\s*(\d+)", latency)
        if not number or not re.match(r"\s*\d+\s*$", bits):
            raise PlanError(f"bus {names}: cannot read bits '{bits}' or latency '{latency}'")
        if layers.strip().startswith("as above"):
            if not buses:
                raise PlanError(f"bus {names}: 'as above' in the first row")
            layer_set = buses[-1]["layers"]
        else:
            layer_set = set(re.findall(r"\bM\d+\b", layers))
        if not layer_set:
            raise PlanError(f"bus {names}: no layer in '{layers}'")
        buses.append({"name": ", ".join(patterns), "patterns": patterns, "bits": int(bits),
                      "from": plan_registers(start), "from_text": start, "to": plan_registers(end), "to_text": end,
                      "stations": stations.strip(), "layers": layer_set, "latency": int(number.group(1)),
                      "same_for_all": "same for every slice" in latency})
    return buses


def slice_pins(slice_layout):
    pins = {}
    for name, pin in slice_layout.design["pins"].items():
        base = re.sub(r"\[\d+\]$", "", name)
        if any(fnmatch.fnmatch(base, pattern) for pattern in NOT_BUSES):
            continue
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        pins[name] = pin
    return pins


def assign_pins(buses, pins):
    """Each slice pin joins the bus that names it exactly, or else the first whose pattern matches"""
    members = defaultdict(list)
    for name in sorted(pins):
        base = re.sub(r"\[\d+\]$", "", name)
        exact = [bus for bus in buses if base in bus["patterns"]]
        matched = exact or [bus for bus in buses if any(fnmatch.fnmatch(base, pattern) for pattern in bus["patterns"])]
        if matched:
            members[matched[0]["name"]].append(name)
        else:
            members[None].append(name)
    return members


def stages(layout, net, forward, targets):
    """Walk from a slice pin to the first registers, and on through plain stations (a register
    between repeaters alone) until a register of the target; return the ends and the stations passed"""
    walk = layout.forward if forward else layout.backward
    ends, repeaters, logic, nets = walk(net)
    passed = 0
    while targets and not any(kind == "flop" and register_name(name) in targets for kind, name in ends):
        flops = [name for kind, name in ends if kind == "flop"]
        if not flops or logic or passed >= MAX_STATIONS:
            break
        onward = set()
        onward_repeaters = set()
        onward_logic = set()
        onward_nets = set()
        for flop in flops:
            for next_net in (layout.outputs(flop) if forward else [layout.pins[flop].get("D")]):
                if next_net is not None:
                    more, more_repeaters, more_logic, more_nets = walk(next_net)
                    onward |= more
                    onward_repeaters |= more_repeaters
                    onward_logic |= more_logic
                    onward_nets |= more_nets
        if onward_logic:
            break
        passed += 1
        ends = onward
        repeaters |= onward_repeaters
        nets |= onward_nets
    return ends, passed, repeaters, logic, nets


def describe(ends):
    registers = sorted({register_name(name) if kind == "flop" else f"{kind} {name}" for kind, name in ends})
    return ", ".join(registers) if registers else "nothing"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the bus plan")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True, help="the slice abstract, for its pins' directions")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"bus_plan: FAIL {message}")

    try:
        buses = read_plan(args.plan)
        print(f"bus_plan: {len(buses)} buses in {args.plan}")
        cells = netlist.read_lef(netlist.platform_lefs(args.flow_home) + [args.slice_lef])
        print(f"bus_plan: reading {args.slice_def}")
        slice_layout = Layout(netlist.read_def(args.slice_def), cells)
        print(f"bus_plan: reading {args.top_def}")
        top_layout = Layout(netlist.read_def(args.top_def, routes=True), cells)
    except (PlanError, documents.DocumentError, netlist.NetlistError, OSError) as error:
        print(f"bus_plan: FAIL {error}")
        return 1
    routed = any(lengths for lengths in top_layout.design["layers"].values())
    print(f"bus_plan: the top is {'routed' if routed else 'not routed, so the layers cannot be judged'}")
    for name in SLICES:
        if top_layout.masters.get(name) != "mre_slice":
            fail(f"the top has no mre_slice {name}")
    if failures:
        return 1

    # Feedthroughs: a slice output driven from a slice input without a register
    pins = slice_pins(slice_layout)
    crossing = []
    for name, pin in slice_layout.design["pins"].items():
        if pin["direction"] != "output":
            continue
        ends, _, _, _ = slice_layout.backward(pin["net"])
        crossing += [f"{port} to {name}" for kind, port in ends if kind == "port"]
    if crossing:
        fail(f"the slice has feedthroughs: {', '.join(crossing[:4])}")
    else:
        print("bus_plan: the slice has no feedthrough")

    members = assign_pins(buses, pins)
    if members.get(None):
        fail(f"slice pins in no bus of the plan: {', '.join(members[None][:6])}")

    for bus in buses:
        names = members.get(bus["name"], [])
        print(f"bus_plan: bus {bus['name']}")
        if len(names) != bus["bits"]:
            fail(f"{bus['name']}: {len(names)} slice pins, the plan has {bus['bits']} bits")
        directions = {pins[name]["direction"] for name in names}
        if len(directions) != 1:
            fail(f"{bus['name']}: pins of both directions")
            continue
        outward = directions.pop() == "output"
        slice_end, top_end = (bus["from"], bus["to"]) if outward else (bus["to"], bus["from"])
        slice_text, top_text = (bus["from_text"], bus["to_text"]) if outward else (bus["to_text"], bus["from_text"])

        # Slice end: a register straight at the pin, through repeaters only on the way out
        found = set()
        for name in names:
            net = pins[name]["net"]
            ends, _, logic, _ = slice_layout.backward(net) if outward else slice_layout.forward(net)
            found |= {register_name(instance) for kind, instance in ends if kind == "flop"}
            others = {(kind, instance) for kind, instance in ends if kind != "flop"}
            if others:
                fail(f"{bus['name']}: slice pin {name} reaches {describe(others)} without a register")
            if outward and logic:
                fail(f"{bus['name']}: slice pin {name} is driven through logic")
        if not slice_end:
            fail(f"{bus['name']}: the plan names no slice register ('{slice_text}'); the layout has {', '.join(sorted(found))}")
        elif found != set(slice_end):
            fail(f"{bus['name']}: slice end is {', '.join(sorted(found)) or 'no register'},"
                 f" the plan has {', '.join(slice_end)}")
        else:
            print(f"bus_plan:   slice end {', '.join(slice_end)}")

        # Top end, repeaters, stations, layers, per slice
        targets = set(top_end)
        strays = defaultdict(list)
        crossings = []
        latencies = {}
        repeater_count = {}
        bus_repeaters = set()
        layer_lengths = defaultdict(float)
        top_found = set()
        for instance in SLICES:
            passed_most = 0
            repeaters_here = set()
            for name in names:
                net = top_layout.pins[instance].get(name)
                if net is None:
                    fail(f"{bus['name']}: {instance}/{name} is unconnected")
                    continue
                ends, passed, repeaters, logic, nets = stages(top_layout, net, outward, targets)
                flops = {register_name(flop) for kind, flop in ends if kind == "flop"}
                top_found |= flops
                blocks = [flop for kind, flop in ends if kind in ("block", "port")]
                if blocks:
                    crossings.append(f"{instance}/{name} to {blocks[0]}")
                if targets and not flops & targets:
                    strays[describe(ends)].append(f"{instance}/{name}")
                passed_most = max(passed_most, passed)
                repeaters_here |= repeaters
                for repeater_net in nets:
                    for layer, length in top_layout.design["layers"].get(repeater_net, {}).items():
                        layer_lengths[layer] += length
            latencies[instance] = passed_most + 1
            repeater_count[instance] = len(repeaters_here)
            bus_repeaters |= repeaters_here
        if crossings:
            fail(f"{bus['name']}: {len(crossings)} paths without a register to another block or a port ({', '.join(crossings[:3])})")
        for reached, where in strays.items():
            fail(f"{bus['name']}: {len(where)} pins ({', '.join(where[:3])}{', ...' if len(where) > 3 else ''})"
                 f" reach {reached}, the plan has {', '.join(sorted(targets))}")
        if not targets:
            fail(f"{bus['name']}: the plan names no spine register ('{top_text}'); the layout has {', '.join(sorted(top_found))}")
        elif not strays:
            print(f"bus_plan:   spine end {', '.join(sorted(targets))}")

        measured = sorted(set(latencies.values()))
        if measured != [bus["latency"]]:
            fail(f"{bus['name']}: latency {', '.join(f'{name} {cycles}' for name, cycles in latencies.items())},"
                 f" the plan has {bus['latency']}")
        else:
            print(f"bus_plan:   latency {bus['latency']} cycle{'s' if bus['latency'] > 1 else ''} at every slice,"
                  f" {'as' if bus['stations'] == 'none' else 'with'} stations: {bus['stations']}")
        if bus["stations"] == "none" and max(latencies.values()) > 1:
            fail(f"{bus['name']}: the plan has no station, the layout has {max(latencies.values()) - 1}")
        print(f"bus_plan:   repeaters {sum(repeater_count.values())} ("
              + ", ".join(f"{name[len('u_slice'):]}: {count}" for name, count in repeater_count.items())
              + ")")
        inserted, delay = hold_cells(top_layout, bus_repeaters)
        print(f"bus_plan:   hold buffers {inserted}, other delay cells {delay},"
              f" {'out of' if outward else 'into'} the slices")

        # Layers: local access below M4 is free, every other layer must be planned
        if routed:
            total = sum(layer_lengths.values())
            shares = ", ".join(f"{layer} {100.0 * length / total:.0f}%" for layer, length in sorted(layer_lengths.items())
                               if length > 0) if total else "no wire"
            extra = {layer for layer, length in layer_lengths.items() if length > 0} - bus["layers"] - LOCAL_LAYERS
            if extra:
                fail(f"{bus['name']}: wires on {', '.join(sorted(extra))}, the plan has {', '.join(sorted(bus['layers']))}")
            else:
                print(f"bus_plan:   layers {shares} (planned {', '.join(sorted(bus['layers']))})")
        else:
            fail(f"{bus['name']}: layers not judged, the top is not routed")
        pin_layers = set()
        for name in names:
            pin_layers |= pins[name]["layers"]
        if pin_layers - bus["layers"]:
            fail(f"{bus['name']}: slice pins on {', '.join(sorted(pin_layers - bus['layers']))}")
        else:
            print(f"bus_plan:   slice pins on {', '.join(sorted(pin_layers))}")

    # Port paths, which the plan does not cover, for their hold cells
    for (base, direction), repeaters in sorted(port_paths(top_layout, slice_layout).items()):
        inserted, delay = hold_cells(top_layout, repeaters)
        print(f"bus_plan: port path {base} ({'out of' if direction == 'output' else 'into'} the slices):"
              f" repeaters {len(repeaters)}, hold buffers {inserted}, other delay cells {delay}")

    print(f"bus_plan: {len(failures)} findings")
    if failures:
        print(f"bus_plan: FAIL {len(failures)} differences between the bus plan and the layout")
        return 1
    print(f"bus_plan: PASS {len(buses)} buses as planned")
    return 0


if __name__ == "__main__":
    sys.exit(main())
