#!/usr/bin/env python3
# Layers changed by a metal-only ECO

import argparse
import collections
import re
import sys

ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
CHUNK_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}


class ParseError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_lef(paths):
    """Routing and cut layers in order, and the layers of each via, from
    the LEF files"""
    layers = []
    vias = {}
    for path in paths:
        block = None
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] == "LAYER" and len(words) > 1:
                        block, name = "layer", words[1]
                    elif words[0] == "VIA" and len(words) > 1:
                        block, name = "via", words[1]
                        vias[name] = set()
                    elif words[0] in {"VIARULE", "MACRO", "SITE", "SPACING", "PROPERTYDEFINITIONS",
                                      "NONDEFAULTRULE", "UNITS"}:
                        block, name = "other", words[1] if len(words) > 1 and words[0] != "UNITS" else words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
                elif block == "layer" and words[0] == "TYPE" and words[1].rstrip(";") in ("ROUTING", "CUT"):
                    if name not in layers:
                        layers.append(name)
                elif block == "via" and words[0] == "LAYER":
                    vias[name].add(words[1].rstrip(";"))
    return layers, vias


def split_sections(text):
    """Top-level statements and sections of a DEF file"""
    sections = collections.OrderedDict()
    header = []
    lines = text.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words[0] in {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
                        "NETS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SCANCHAINS"}:
            name = words[0]
            end = "END " + name
            body = []
            while index < len(lines) and lines[index].strip() != end:
                body.append(lines[index])
                index += 1
            if index == len(lines):
                raise ParseError(f"section {name} has no {end}")
            index += 1
            sections[name] = "\n".join(body)
        elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
            break
        else:
            header.append(" ".join(words))
    return header, sections


def items(body):
    """Statements of a section, each a list of words, split at ';'"""
    result = []
    current = []
    for word in body.split():
        if word == ";":
            if current:
                result.append(current)
            current = []
        else:
            current.append(word)
    if current:
        raise ParseError("a statement without ';' at the end of a section")
    return result


def read_vias(body):
    vias = {}
    for words in items(body):
        if words[0] != "-":
            raise ParseError(f"via statement {' '.join(words[:4])}")
        layers = set()
        for position, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[position + 1:position + 4])
            elif word == "RECT" or word == "POLYGON":
                layers.add(words[position + 1])
        vias[words[1]] = (layers, " ".join(words[2:]))
    return vias


def points_length(tokens):
    """Wire length of a chunk's points, in database units"""
    length = 0
    last = None
    virtual = False
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "VIRTUAL":
            virtual = True
        elif word == "RECT":
            position += 6
            continue
        elif word == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None and not virtual:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            virtual = False
            while tokens[position] != ")":
                position += 1
        position += 1
    return length


class Chunk:
    """One path of a net's wiring: its words, layers and wire length"""

    def __init__(self, status, words, vias, layer_names):
        self.key = status + " " + " ".join(words)
        self.layers = set()
        self.length = 0
        head = words[0]
        if head in SPECIAL_SHAPES:
            self.parse_shape(head, words[1:], vias, layer_names)
            return
        if head not in layer_names:
            raise ParseError(f"wiring starts with {head}, not a layer")
        points = 0
        has_metal = False
        position = 1
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                if close - position not in (3, 4):
                    raise ParseError(f"point {' '.join(words[position:close + 1])}")
                points += 1
                position = close + 1
                continue
            if word == "+" and position + 2 < len(words) and words[position + 1] in CHUNK_OPTIONS:
                position += 3
                continue
            if word == "TAPER":
                position += 1
                continue
            if word in {"TAPERRULE", "MASK"}:
                position += 2
                continue
            if word == "RECT":
                if words[position + 1] != "(" or words[position + 6] != ")":
                    raise ParseError("patch without four values")
                has_metal = True
                position += 7
                continue
            if word == "VIRTUAL":
                position += 1
                continue
            if word in vias:
                self.layers |= vias[word]
                position += 1
                if position < len(words) and words[position] in ORIENTS:
                    position += 1
                continue
            if re.fullmatch(r"-?\d+", word) and position == 1:
                position += 1
                continue
            raise ParseError(f"word {word} in wiring on {head}")
        if points >= 2 or has_metal:
            self.layers.add(head)
        self.length = points_length(words[1:])

    def parse_shape(self, head, words, vias, layer_names):
        if head == "VIA":
            if words[0] not in vias:
                raise ParseError(f"via {words[0]} has no definition")
            self.layers |= vias[words[0]]
            return
        if words[0] not in layer_names:
            raise ParseError(f"{head} on {words[0]}, not a layer")
        self.layers.add(words[0])


def split_routing(words, start):
    """Statuses and chunks of the wiring from words[start], up to the next
    property of the net"""
    chunks = []
    status = None
    current = None
    position = start
    while position < len(words):
        word = words[position]
        if word == "+":
            following = words[position + 1] if position + 1 < len(words) else ""
            if following in ROUTE_STARTS:
                if current:
                    chunks.append((status, current))
                status = following
                current = []
                position += 2
                continue
            if following in CHUNK_OPTIONS and current:
                current.extend(words[position:position + 3])
                position += 3
                continue
            if following in SPECIAL_SHAPES and status is not None:
                if current:
                    chunks.append((status, current))
                current = [following]
                position += 2
                continue
            break
        if word == "NEW":
            if current:
                chunks.append((status, current))
            current = []
            position += 1
            continue
        current.append(word)
        position += 1
    if current:
        chunks.append((status, current))
    return chunks, position


def read_nets(body, vias, layer_names):
    """Each net's connections, other properties and wiring chunks"""
    nets = {}
    for words in items(body):
        if words[0] != "-":
            raise ParseError(f"net statement {' '.join(words[:4])}")
        name = unescape(words[1])
        position = 2
        pins = set()
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            group = words[position + 1:close]
            if len(group) < 2:
                raise ParseError(f"connection of {name}: {' '.join(group)}")
            pins.add((unescape(group[0]), group[1]))
            position = close + 1
        properties = []
        chunks = []
        while position < len(words):
            if words[position] != "+":
                raise ParseError(f"net {name}: word {words[position]}")
            keyword = words[position + 1]
            if keyword in ROUTE_STARTS:
                found, position = split_routing(words, position)
                chunks.extend(Chunk(status, chunk, vias, layer_names) for status, chunk in found)
                continue
            end = position + 2
            while end < len(words) and words[end] != "+":
                end += 1
            properties.append(" ".join(words[position + 1:end]))
            position = end
        nets[name] = (pins, tuple(sorted(properties)), chunks)
    return nets


def read_components(body):
    components = {}
    for words in items(body):
        if words[0] != "-":
            raise ParseError(f"component statement {' '.join(words[:4])}")
        text = " ".join(words[2:])
        text = re.sub(r"\+ SOURCE \S+ ", "", text)
        components[unescape(words[1])] = (words[2], text)
    return components


def read_groups(body):
    groups = {}
    for words in items(body):
        if words[0] != "-":
            raise ParseError(f"group statement {' '.join(words[:4])}")
        members = [word for word in words[2:] if word != "+"]
        groups[words[1]] = frozenset(members)
    return groups


def read_edits(path):
    """Nets that the edit list names and the pin changes it makes"""
    created = set()
    disconnects = []
    connects = []
    with open(path) as edits:
        for number, line in enumerate(edits, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "net" and len(words) == 2:
                created.add(words[1])
            elif words[0] == "disconnect" and len(words) == 3:
                disconnects.append((words[1], words[2]))
            elif words[0] == "connect" and len(words) == 4:
                connects.append((words[1], words[2], words[3]))
            else:
                raise ParseError(f"{path}:{number}: cannot parse '{line.strip()}'")
    return created, disconnects, connects


def chunk_counter(chunks):
    return collections.Counter(chunk.key for chunk in chunks)


def chunk_layers(chunks, keys):
    layers = set()
    for chunk in chunks:
        if chunk.key in keys:
            layers |= chunk.layers
    return layers


def main():
    parser = argparse.ArgumentParser(description="Compare a base DEF with its metal-only ECO")
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the layers and vias")
    parser.add_argument("--edits", required=True, help="the ECO's edit list")
    parser.add_argument("--frozen", default="M8,M9", help="layers that must stay unchanged")
    parser.add_argument("--out", help="file for the names of the changed layers")
    options = parser.parse_args()

    try:
        layer_names, lef_vias = read_lef(options.lef)
        print(f"eco_layers: {len(layer_names)} routing and cut layers and {len(lef_vias)} vias from the LEF")
        if not layer_names:
            raise ParseError("the LEF names no routing or cut layer")
        created, disconnects, connects = read_edits(options.edits)
        print(f"eco_layers: {len(created)} new nets, {len(disconnects)} disconnects, {len(connects)} connects in {options.edits}")
        designs = {}
        for label, path in (("base", options.base), ("patched", options.patched)):
            with open(path) as handle:
                header, sections = split_sections(handle.read())
            for needed in ("COMPONENTS", "NETS"):
                if needed not in sections:
                    raise ParseError(f"{path} has no {needed} section")
            vias = {name: layers for name, layers in lef_vias.items()}
            def_vias = read_vias(sections.get("VIAS", ""))
            vias.update({name: value[0] for name, value in def_vias.items()})
            designs[label] = {
                "header": header,
                "sections": sections,
                "def_vias": def_vias,
                "vias": vias,
                "components": read_components(sections["COMPONENTS"]),
                "nets": read_nets(sections["NETS"], vias, set(layer_names)),
                "special": read_nets(sections.get("SPECIALNETS", ""), vias, set(layer_names)),
                "pins": {words[1]: " ".join(words) for words in items(sections.get("PINS", ""))},
                "groups": read_groups(sections.get("GROUPS", "")),
            }
            print(f"eco_layers: {label} {path}: {len(designs[label]['components'])} components, "
                  f"{len(designs[label]['nets'])} nets, {len(designs[label]['special'])} special nets")
    except (ParseError, OSError, ValueError, IndexError) as error:
        print(f"eco_layers: FAIL cannot read the input: {error}")
        return 2

    base, patched = designs["base"], designs["patched"]
    failures = []
    changed_layers = set()

    # Compare the header statements and the sections that hold no wiring
    if base["header"] != patched["header"]:
        for line in sorted(set(base["header"]) ^ set(patched["header"]))[:5]:
            print(f"eco_layers: header differs: {line}")
        failures.append("the header statements differ")
    for section in ("NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS"):
        if " ".join(base["sections"].get(section, "").split()) != " ".join(patched["sections"].get(section, "").split()):
            print(f"eco_layers: section {section} differs")
            failures.append(f"section {section} differs")
    if base["groups"] != patched["groups"]:
        failures.append("the groups differ")
    for name, (layers, text) in base["def_vias"].items():
        if name in patched["def_vias"] and patched["def_vias"][name][1] != text:
            failures.append(f"via {name} is defined anew")
    new_vias = sorted(set(patched["def_vias"]) - set(base["def_vias"]))
    if new_vias:
        print(f"eco_layers: new vias in the patched DEF: {' '.join(new_vias)}")

    # Compare the cells: masters, places, orientations, fill included
    removed = set(base["components"]) - set(patched["components"])
    added = set(patched["components"]) - set(base["components"])
    moved = [name for name in set(base["components"]) & set(patched["components"])
             if base["components"][name] != patched["components"][name]]
    for name in sorted(removed)[:10]:
        print(f"eco_layers: cell {name} removed")
    for name in sorted(added)[:10]:
        print(f"eco_layers: cell {name} added")
    for name in sorted(moved)[:10]:
        print(f"eco_layers: cell {name} changed: {base['components'][name][1]} -> {patched['components'][name][1]}")
    print(f"eco_layers: cells: {len(removed)} removed, {len(added)} added, {len(moved)} changed in master, place or orientation")
    if removed or added or moved:
        failures.append(f"{len(removed) + len(added) + len(moved)} cells changed")

    # Compare the ports
    pins_changed = sorted(name for name in set(base["pins"]) | set(patched["pins"])
                          if base["pins"].get(name) != patched["pins"].get(name))
    for name in pins_changed[:10]:
        print(f"eco_layers: port {name} changed")
    if pins_changed:
        failures.append(f"{len(pins_changed)} ports changed")

    # The listed nets: those the edits name, and those a pin leaves
    base_nets = base["nets"]
    pin_net = {}
    for name, (pins, _, _) in base_nets.items():
        for pin in pins:
            pin_net[pin] = name
    listed = set(created) | {net for _, _, net in connects}
    expected = {name: set(pins) for name, (pins, _, _) in base_nets.items()}
    for name in created:
        if name in expected:
            failures.append(f"new net {name} is in the base")
        expected.setdefault(name, set())
    for inst, pin in disconnects:
        net = pin_net.get((inst, pin))
        if net is None:
            failures.append(f"disconnect {inst} {pin}: the pin is on no net in the base")
            continue
        listed.add(net)
        expected[net].discard((inst, pin))
        pin_net.pop((inst, pin))
    for inst, pin, net in connects:
        if net not in expected:
            failures.append(f"connect {inst} {pin} {net}: no such net")
            continue
        expected[net].add((inst, pin))
    print(f"eco_layers: {len(listed)} nets listed by the edits")

    # Compare every net's connections and wiring
    outside = []
    report = []
    layer_changes = collections.defaultdict(set)
    for kind, base_group, patched_group in (("net", base_nets, patched["nets"]),
                                            ("special net", base["special"], patched["special"])):
        for name in sorted(set(base_group) | set(patched_group)):
            before = base_group.get(name, (set(), (), []))
            after = patched_group.get(name, (set(), (), []))
            if kind == "net":
                want = expected.get(name, set())
                if after[0] != want:
                    failures.append(f"net {name}: connections differ from the base with the edits")
                    print(f"eco_layers: net {name}: connections {sorted(after[0])[:4]}, expected {sorted(want)[:4]}")
            elif before[0] != after[0]:
                failures.append(f"special net {name}: connections differ")
            if name not in base_group and not (kind == "net" and name in created):
                failures.append(f"{kind} {name} is new, and the edits do not create it")
            elif name not in patched_group:
                failures.append(f"{kind} {name} is gone")
            elif name in base_group and before[1] != after[1]:
                failures.append(f"{kind} {name}: properties differ ({' | '.join(before[1])} -> {' | '.join(after[1])})")
            old_keys = chunk_counter(before[2])
            new_keys = chunk_counter(after[2])
            if old_keys == new_keys:
                continue
            gone = old_keys - new_keys
            came = new_keys - old_keys
            layers = chunk_layers(before[2], gone) | chunk_layers(after[2], came)
            for layer in layers:
                layer_changes[layer].add(name)
            if kind == "net" and name in listed:
                old_length = sum(chunk.length for chunk in before[2])
                new_length = sum(chunk.length for chunk in after[2])
                report.append((name, layers, old_length, new_length, len(gone), len(came)))
            else:
                outside.append((kind, name, layers))

    units = 1000.0
    for header_line in base["header"]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", header_line)
        if match:
            units = float(match.group(1))
    order = {name: index for index, name in enumerate(layer_names)}
    added_total = 0
    for name, layers, old_length, new_length, gone, came in report:
        added_total += new_length - old_length
        print(f"eco_layers: listed net {name}: layers {' '.join(sorted(layers, key=lambda l: order.get(l, 99)))}; "
              f"{gone} paths gone, {came} new; wire {old_length / units:.3f} -> {new_length / units:.3f} um")
    unchanged_listed = sorted(listed - {entry[0] for entry in report})
    for name in unchanged_listed:
        print(f"eco_layers: listed net {name}: wiring unchanged")
    print(f"eco_layers: wire of the listed nets {added_total / units:+.3f} um in all")
    for kind, name, layers in outside[:20]:
        print(f"eco_layers: {kind} {name} is not listed, and its wiring changed on {' '.join(sorted(layers))}")
    if outside:
        failures.append(f"{len(outside)} nets outside the list changed their wiring")

    # Per layer, whether any wire or via changed
    for layer in layer_names:
        nets = layer_changes.get(layer, set())
        if nets:
            changed_layers.add(layer)
        print(f"eco_layers: layer {layer}: {'changed on ' + str(len(nets)) + ' nets' if nets else 'unchanged'}")
    unknown = set(layer_changes) - set(layer_names)
    if unknown:
        failures.append(f"changes on layers the LEF does not name: {' '.join(sorted(unknown))}")
    frozen = [layer for layer in options.frozen.split(",") if layer]
    for layer in frozen:
        if layer not in layer_names:
            failures.append(f"frozen layer {layer} is not in the LEF")
        elif layer in changed_layers:
            failures.append(f"frozen layer {layer} changed")

    names = sorted(changed_layers, key=lambda l: order[l])
    print(f"eco_layers: changed layers: {' '.join(names) if names else 'none'}")
    if options.out:
        with open(options.out, "w") as out:
            out.write("".join(name + "\n" for name in names))
    for failure in failures:
        print(f"eco_layers: FAIL {failure}")
    if failures:
        return 1
    print("eco_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
