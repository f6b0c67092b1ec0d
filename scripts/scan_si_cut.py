#!/usr/bin/env python3
"""Scan input cut for the functional-mode false path proof"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

STATEMENT = re.compile(r"(?m)^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)


def pin_pattern(pin):
    return re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s*|[^()]*)\)")


def reference(name):
    return name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", default="scan_si_free")
    parser.add_argument("--cells", default="SDFH", help="start of the scan flop cell names")
    parser.add_argument("--pin", default="SI")
    parser.add_argument("--ports-only", action="store_true",
                        help="add the free inputs but leave every pin as it is (the golden)")
    parser.add_argument("--tie-low", action="append", default=[], metavar="CELL/PIN",
                        help="tie this pin of every instance of CELL to 0 in the cut copy")
    parser.add_argument("--map", help="file listing the free input bit of each flop")
    args = parser.parse_args()

    # Read the netlist and list the scan flops
    print(f"scan_si_cut: reading {args.netlist}")
    modules = netlist.read_verilog(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"scan_si_cut: FAIL no module {args.top} in {args.netlist}")
    module = modules[args.top]
    if args.port in module.ports or args.port in module.wires:
        raise SystemExit(f"scan_si_cut: FAIL {args.port} is already a name in {args.top}")
    flops = sorted(name for name, instance in module.instances.items() if instance.master.startswith(args.cells))
    if not flops:
        raise SystemExit(f"scan_si_cut: FAIL no {args.cells}* cell in {args.top}")
    missing = [name for name in flops if args.pin not in module.instances[name].pins]
    if missing:
        raise SystemExit(f"scan_si_cut: FAIL {len(missing)} flops without an {args.pin} pin, first {missing[0]}")
    index = {name: position for position, name in enumerate(flops)}
    ties = [item.split("/", 1) for item in args.tie_low]
    for cell, pin in ties:
        found = [name for name, instance in module.instances.items() if instance.master == cell]
        if not found or any(pin not in module.instances[name].pins for name in found):
            raise SystemExit(f"scan_si_cut: FAIL no {cell} instance with pin {pin} in {args.top}")
    print(f"scan_si_cut: {len(flops)} {args.cells}* flops in {args.top}")

    # Find the module's text, which the edits keep to
    text = open(args.netlist).read()
    header = re.search(rf"(?m)^module\s+{re.escape(args.top)}\s*\(", text)
    end = text.index("endmodule", header.end())
    ports_end = text.index(");", header.end())

    # Reconnect the SI pins and tie the listed pins in the cut copy
    si_pin = pin_pattern(args.pin)
    tie_pins = {cell: pin_pattern(pin) for cell, pin in ties}
    edited = {}
    tied = 0

    def edit(match):
        nonlocal tied
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        if name in index and not args.ports_only:
            body, count = si_pin.subn(f".{args.pin}({args.port}[{index[name]}])", body)
            edited[name] = count
        elif master in tie_pins and not args.ports_only:
            body, count = tie_pins[master].subn(lambda pin: pin.group(0).split("(")[0] + "(1'b0)", body)
            tied += count
        elif name in index:
            edited[name] = 1
        return match.group(0)[:match.start(3) - match.start(0)] + body + match.group(0)[match.end(3) - match.start(0):]

    body = STATEMENT.sub(edit, text[ports_end + 2:end])

    # Check that every flop was edited exactly once
    wrong = [name for name in flops if edited.get(name) != 1]
    if wrong:
        raise SystemExit(f"scan_si_cut: FAIL {len(wrong)} flops not edited once, first {wrong[0]}")
    if not args.ports_only and tied != sum(1 for instance in module.instances.values()
                                           for cell, pin in ties if instance.master == cell):
        raise SystemExit("scan_si_cut: FAIL not every listed pin was tied")

    # Add the free inputs to the port list and write the copy
    declaration = f"\n input [{len(flops) - 1}:0] {args.port};"
    result = (text[:header.end()] + f"{args.port},\n    " + text[header.end():ports_end + 2] + declaration
              + body + text[end:])
    with open(args.out, "w") as file:
        file.write(result)
    if args.map:
        with open(args.map, "w") as file:
            file.writelines(f"{args.port}[{index[name]}] {name}\n" for name in flops)
    if args.ports_only:
        print(f"scan_si_cut: {args.out} has {args.port}[{len(flops) - 1}:0] unconnected")
    else:
        print(f"scan_si_cut: {args.out} has {len(flops)} {args.pin} pins on {args.port}[{len(flops) - 1}:0]"
              + (f" and {tied} pins tied low" if ties else ""))


if __name__ == "__main__":
    main()
