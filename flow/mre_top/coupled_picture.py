# Top picture with the nets that lose most to coupling

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
nets_file = os.environ["PICTURE_NETS"]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
lef_files = os.environ["PICTURE_LEFS"].split()

# Read the marked nets and their groups: buses, the spine, the ports
marked = {}
for line in open(nets_file):
    words = line.split()
    if len(words) != 3:
        sys.exit(f"coupled_picture: FAIL cannot read '{line.strip()}' in {nets_file}")
    marked[words[1]] = int(words[0])
if not marked:
    sys.exit(f"coupled_picture: FAIL {nets_file} names no net")

# Read macro sizes from the LEF views
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Read the die, the slices and the SRAMs
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
components = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section, re.M)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
colours = [0xd02020, 0x2060e0, 0x20a040]
context = layout.layer(10, 0)
outline = layout.layer(11, 0)
net_layers = [layout.layer(index, 0) for index in range(len(colours))]

# Draw the die edge and the blocks as context
x0, y0, x1, y1 = die
edge = (x1 - x0) / 400
for border in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
    top.shapes(outline).insert(db.DBox(*border))
for name, master, x, y, orient in components:
    if master != "mre_slice" and not master.startswith("fakeram"):
        continue
    w, h = sizes.get(master, (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    left, bottom = float(x) / units, float(y) / units
    top.shapes(context).insert(db.DBox(left, bottom, left + w, bottom + h))

# Draw the marked nets' wires, widened so that they show at this scale
section = text[text.index("\nNETS"):text.index("END NETS")]
found = set()
wire_width = (x1 - x0) / 300
for block in section.split("\n    - ")[1:]:
    name = block.split(None, 1)[0].replace("\\", "")
    if name not in marked:
        continue
    found.add(name)
    shapes = top.shapes(net_layers[marked[name]])
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split("RECT")[0])
        previous = None
        for x, y in points:
            px = float(previous[0]) if previous and x == "*" else (float(x) / units if x != "*" else None)
            py = float(previous[1]) if previous and y == "*" else (float(y) / units if y != "*" else None)
            if px is None or py is None:
                break
            if previous:
                path = db.DPath([db.DPoint(*previous), db.DPoint(px, py)], wire_width)
                shapes.insert(path)
            previous = (px, py)
missing = sorted(set(marked) - found)
if missing:
    sys.exit(f"coupled_picture: FAIL {len(missing)} nets not in {def_file}, first {missing[0]}")
print(f"coupled_picture: {len(found)} nets drawn from {def_file}")

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index_of = view.show_layout(layout, False)
for layer, colour in [(10, 0xd8d8d8), (11, 0x000000)] + list(enumerate(colours)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index_of + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file} ({width} x {height})")
