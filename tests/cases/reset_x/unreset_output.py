#!/usr/bin/env python3
"""Copy of the slice netlist whose egr_valid register takes its data from an undriven net"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="egr_valid")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    # Walk back from the port through its output buffers to the register
    modules = netlist.read_verilog(args.netlist)
    module = next(iter(modules.values()))
    graph = netlist.Graph(module, netlist.read_lef(netlist.platform_lefs(args.flow_home)), modules)
    instance, pin = graph.driver[graph.net(args.port)]
    while netlist.REPEATER.match(graph.masters[instance]):
        instance, pin = graph.driver[graph.pins[instance]["A"]]
    if not netlist.FLOP.match(graph.masters[instance]):
        raise SystemExit(f"unreset_output: {args.port} comes from {instance}, not a register")

    # Give its D pin a net of its own that nothing drives
    text = open(args.netlist).read()
    reference = re.escape(instance if re.match(r"^[A-Za-z_][\w$]*$", instance) else f"\\{instance} ")
    match = re.search(rf"\s{reference}\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\.D\([^)]*\)", ".D(unreset_data)", match.group(1))
    text = text[:match.start(1)] + body + text[match.end(1):]
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    text = text[:first_wire.start()] + "\n wire unreset_data;" + text[first_wire.start():]
    with open(args.out, "w") as file:
        file.write(text)
    print(f"unreset_output: D of {instance}, which drives {args.port}, left undriven in {args.out}")


if __name__ == "__main__":
    main()
