#!/usr/bin/env python3
"""Scan chains of a netlist, traced from scan_in to scan_out"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


class ChainError(Exception):
    pass


def scan_endpoints(graph, net, boxes):
    """Scan inputs reached from a net through repeaters, with the inversions on the way"""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None, parity))
                continue
            master = graph.masters[instance]
            if master in boxes:
                if pin in boxes[master]:
                    found.append(("box", instance, pin, parity))
            elif netlist.REPEATER.match(master):
                output = graph.pins[instance].get("Y")
                if output is not None:
                    pending.append((output, parity ^ bool(netlist.INVERTER.match(master))))
            elif netlist.FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, pin, parity))
    return found


def trace(graph, start, boxes):
    """Follow one chain from its scan_in bit; return its scan_out bit, length and inversion"""
    net = graph.net(start)
    length = 0
    inverting = 0
    flops = []
    visited = set()
    while True:
        endpoints = scan_endpoints(graph, net, boxes)
        if len(endpoints) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in endpoints[:4]) or "nothing"
            raise ChainError(f"{start}: after {length} stages net {net} reaches {len(endpoints)} scan inputs ({names})")
        kind, name, pin, parity = endpoints[0]
        inverting ^= parity
        if kind == "port":
            return {"scan_in": start, "scan_out": name, "length": length, "inverting": bool(inverting),
                    "first": flops[0] if flops else None, "last": flops[-1] if flops else None}
        if name in visited:
            raise ChainError(f"{start}: loops back to {name}")
        visited.add(name)
        if kind == "flop":
            pins = graph.pins[name]
            length += 1
            flops.append(name)
            if "QN" in pins:
                inverting ^= 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                raise ChainError(f"{start}: flop {name} drives no net")
        else:
            out, sub_length, sub_inverting = boxes[graph.masters[name]][pin]
            length += sub_length
            inverting ^= sub_inverting
            flops.append(f"{name}/{pin}")
            net = graph.pins[name].get(out)
            if net is None:
                raise ChainError(f"{start}: {name}/{out} is unconnected")


def module_chains(module, cells, modules, boxes):
    graph = netlist.Graph(module, cells, modules)
    chains = []
    for bit in module.all_port_bits("input"):
        if bit.startswith("scan_in"):
            chains.append(trace(graph, bit, boxes))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, sub-blocks first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--json", required=True, help="chains as read")
    parser.add_argument("--plusargs", required=True, help="each chain's length and inversion, for the testbench")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            print(f"scan_chains: reading {path}")
            netlist.read_verilog(path, modules)
        cells = netlist.read_lef(netlist.platform_lefs(args.flow_home))
        if args.top not in modules:
            raise ChainError(f"no module {args.top} in the netlists")

        # Trace each hardened block once, then the top through them
        boxes = {}
        used = {instance.master for instance in modules[args.top].instances.values()}
        for name in sorted(used & set(modules)):
            chains = module_chains(modules[name], cells, modules, {})
            boxes[name] = {chain["scan_in"]: (chain["scan_out"], chain["length"], chain["inverting"]) for chain in chains}
            for chain in chains:
                print(f"scan_chains: {name} {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops,"
                      f" {'inverting' if chain['inverting'] else 'not inverting'}")
        chains = module_chains(modules[args.top], cells, modules, boxes)
    except (netlist.NetlistError, ChainError, OSError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    for chain in chains:
        chain["index"] = int(chain["scan_in"].split("[")[1].rstrip("]")) if "[" in chain["scan_in"] else 0
    chains.sort(key=lambda chain: chain["index"])
    failed = 0
    for chain in chains:
        expected = chain["scan_in"].replace("scan_in", "scan_out")
        mark = ""
        if chain["scan_out"] != expected:
            mark = f" FAIL, ends on {chain['scan_out']} and not {expected}"
            failed += 1
        if chain["length"] == 0:
            mark = " FAIL, no flops"
            failed += 1
        print(f"scan_chains: {args.top} {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} flops,"
              f" {'inverting' if chain['inverting'] else 'not inverting'}{mark}")
    if not chains:
        print(f"scan_chains: FAIL {args.top} has no scan_in port")
        return 1
    with open(args.json, "w") as file:
        json.dump({"top": args.top, "chains": chains}, file, indent=1)
    with open(args.plusargs, "w") as file:
        for chain in chains:
            file.write(f"+length{chain['index']}={chain['length']} +invert{chain['index']}={int(chain['inverting'])}\n")
    if failed:
        print(f"scan_chains: FAIL {failed} chains end on the wrong port or hold no flop")
        return 1
    print(f"scan_chains: {len(chains)} chains of {args.top} traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
