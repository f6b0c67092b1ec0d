#!/usr/bin/env python3
"""Hold cell census per level"""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from bus_plan import hold_cells  # noqa: E402

SI_HOPS = "SI hops"
REST = "rest"
BLOCK_NAMES = {"mre_slice": "slice"}
SCAN_FLOP = re.compile(r"^SDF")
MACRO = re.compile(r"^fake(ram|regfile)")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|R|L)$")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class CensusError(Exception):
    pass


def base_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def read_level(path, modules):
    text = open(path).read()
    found = netlist.read_verilog(path, {})
    if len(found) != 1:
        raise CensusError(f"{path}: {len(found)} modules, a level's netlist must hold exactly one")
    module = next(iter(found.values()))

    # Count instance lines the way the cell count does, to catch any the parser lost
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    lines = [master for master in INSTANCE_LINE.findall(body) if master not in KEYWORDS]
    if len(lines) != len(module.instances):
        raise CensusError(f"{path}: {len(lines)} instance lines, but {len(module.instances)} instances read")
    modules.update(found)
    return module


class Level:
    def __init__(self, module, cells, modules):
        self.name = module.name
        self.graph = netlist.Graph(module, cells, modules)
        self.masters = self.graph.masters
        self.modules = modules
        self.cells = cells
        self.input_ports = {bit for bit in module.all_port_bits("input")}
        self.blocks = {name for name, master in self.masters.items() if master in modules}
        self.block_directions = {}

        # Repeaters and their one input and output; spare cells are no
        # repeaters, since their inputs are tied and their outputs open
        self.repeater_nets = {}
        for name, master in self.masters.items():
            if not (netlist.REPEATER.match(master) or name.startswith("hold")) or name.startswith("spare_"):
                continue
            pins = self.graph.pins[name]
            directions = cells[master]["pins"]
            inputs = [net for pin, net in pins.items() if directions[pin] != "output"]
            outputs = [net for pin, net in pins.items() if directions[pin] == "output"]
            if len(inputs) != 1 or len(outputs) != 1:
                raise CensusError(f"{self.name}: repeater {name} ({master}) has {len(inputs)} inputs"
                                  f" and {len(outputs)} outputs connected")
            self.repeater_nets[name] = (inputs[0], outputs[0])

    def direction(self, instance, pin):
        master = self.masters[instance]
        if master in self.modules:
            if master not in self.block_directions:
                self.block_directions[master] = netlist.module_directions(self.modules[master])
            return self.block_directions[master][pin]
        return self.cells[master]["pins"][pin]

    def sinks(self, net):
        """Ports and pins that a net reaches through repeaters"""
        ends = set()
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.graph.loads.get(net, []):
                if instance in self.repeater_nets:
                    pending.append(self.repeater_nets[instance][1])
                else:
                    ends.add((instance, pin))
        return ends

    def origin(self, net):
        """Port or pin that drives a net through repeaters"""
        seen = set()
        while net in self.graph.driver and net not in seen:
            seen.add(net)
            instance, pin = self.graph.driver[net]
            if instance not in self.repeater_nets:
                return instance, pin
            net = self.repeater_nets[instance][0]
        return None

    def block_label(self, instance):
        master = self.masters[instance]
        return BLOCK_NAMES.get(master, master)

    def classes(self):
        """Every class a level offers, in the order of the table"""
        names = [SI_HOPS]
        names += sorted({base_name(bit) for bit in self.input_ports})
        from_blocks = set()
        to_blocks = set()
        for instance in self.blocks:
            for pin in self.graph.pins[instance]:
                label = f"{self.block_label(instance)}: {base_name(pin)}"
                if self.direction(instance, pin) == "output":
                    from_blocks.add(f"from {label}")
                else:
                    to_blocks.add(f"to {label}")
        return names + sorted(from_blocks) + sorted(to_blocks) + [REST]

    def candidates(self, cell):
        """Classes that a cell matches, the one it is counted in first"""
        in_net, out_net = self.repeater_nets[cell]
        ends = self.sinks(out_net)
        start = self.origin(in_net)
        found = []
        if ends and all(pin == "SI" and instance != "port" and SCAN_FLOP.match(self.masters[instance])
                        for instance, pin in ends):
            found.append(SI_HOPS)
        if start and start[0] == "port" and start[1] in self.input_ports:
            found.append(base_name(start[1]))
        if start and start[0] in self.blocks:
            found.append(f"from {self.block_label(start[0])}: {base_name(start[1])}")
        found += sorted({f"to {self.block_label(instance)}: {base_name(pin)}"
                         for instance, pin in ends if instance in self.blocks})
        return found or [REST]

    def cell_count(self):
        total = 0
        slvt = 0
        for name, master in self.masters.items():
            if master in self.modules or MACRO.match(master) or netlist.PHYSICAL.match(master):
                continue
            suffix = THRESHOLD.search(master)
            if not suffix:
                raise CensusError(f"{self.name}: {master} ({name}) has no threshold suffix")
            total += 1
            slvt += suffix.group(1) == "SL"
        return total, slvt


def census(level):
    # Find the hold cells with the bus plan's own rule, one instance at a time
    held = [name for name in sorted(level.repeater_nets) if any(hold_cells(level, {name}))]
    members = defaultdict(set)
    ambiguous = Counter()
    for name in held:
        found = level.candidates(name)
        members[found[0]].add(name)
        if len(found) > 1:
            ambiguous[" and ".join(found)] += 1
    rows = []
    for name in level.classes():
        inserted, delay = hold_cells(level, members.get(name, set()))
        rows.append((name, inserted, delay))
    stray = set(members) - {name for name, _, _ in rows}
    if stray:
        raise CensusError(f"{level.name}: cells in classes outside the table: {', '.join(sorted(stray))}")
    return rows, ambiguous


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="routed gate netlist of each level; a block's netlist"
                        " also gives its pins' directions to the level above")
    parser.add_argument("--lef", action="append", default=[], help="more LEF, such as a block's abstract")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--csv", help="write level,class,hold_buffers,delay_cells")
    parser.add_argument("--expect-some", action="store_true", help="fail on a level without hold cells")
    args = parser.parse_args()

    failures = []
    results = []
    try:
        lefs = netlist.platform_lefs(args.flow_home) + args.lef
        if not netlist.platform_lefs(args.flow_home):
            raise CensusError(f"no ASAP7 LEF under {args.flow_home}")
        print(f"hold_cells: reading {len(lefs)} LEF files")
        cells = netlist.read_lef(lefs)
        modules = {}
        levels = []
        for path in args.netlists:
            print(f"hold_cells: reading {path}")
            levels.append(read_level(path, modules))
        for module in levels:
            level = Level(module, cells, modules)
            print(f"hold_cells: {level.name}: {len(level.masters)} instances, {len(level.repeater_nets)} repeaters,"
                  f" {len(level.blocks)} blocks; tracing the hold cells")
            rows, ambiguous = census(level)
            total, slvt = level.cell_count()
            results.append((level.name, rows, ambiguous, total, slvt))
    except (CensusError, netlist.NetlistError, OSError) as error:
        print(f"hold_cells: FAIL cannot run: {error}")
        return 1

    # Print each level's table
    for name, rows, ambiguous, total, slvt in results:
        inserted = sum(row[1] for row in rows)
        delay = sum(row[2] for row in rows)
        hops = next(row for row in rows if row[0] == SI_HOPS)
        width = max(len(row[0]) for row in rows)
        print()
        print(f"{name}")
        print(f"  {'Class':<{width}}  {'Hold buffers':>12}  {'Delay cells':>11}")
        for row_name, row_inserted, row_delay in rows:
            if row_inserted or row_delay or row_name in (SI_HOPS, REST):
                print(f"  {row_name:<{width}}  {row_inserted:>12}  {row_delay:>11}")
        empty = sum(1 for row in rows if not (row[1] or row[2]) and row[0] not in (SI_HOPS, REST))
        print(f"  {'total':<{width}}  {inserted:>12}  {delay:>11}")
        print(f"  ({empty} classes without hold cells not shown; the CSV lists them)")
        print(f"  SI hops: {percent(hops[1] + hops[2], inserted + delay)} of the hold cells")
        print(f"  cells: {total} (without taps, fill, RAM macros and blocks), SLVT {slvt} ({percent(slvt, total)})")
        print(f"  ambiguous: {sum(ambiguous.values())} of the hold cells matched more than one class, each counted"
              f" in the first of SI hops, input port, from block, to block")
        for classes, count in ambiguous.most_common():
            print(f"    {count} in {classes}")
        if args.expect_some and not (inserted or delay):
            failures.append(f"{name} has no hold buffer or delay cell")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle, lineterminator="\n")
            writer.writerow(["level", "class", "hold_buffers", "delay_cells"])
            for name, rows, _, _, _ in results:
                for row in rows:
                    writer.writerow([name, *row])
        print(f"hold_cells: wrote {args.csv}")

    for failure in failures:
        print(f"hold_cells: FAIL {failure}")
    if failures:
        return 1
    print(f"hold_cells: PASS {', '.join(name for name, *_ in results)} counted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
