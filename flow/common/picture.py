# Placement picture

import os
import re

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "800"))
lef_files = os.environ["PICTURE_LEFS"].split()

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

# Read the die and the placed components
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
components = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", section, re.M)
print(f"picture: {def_file}: {len(components)} components on {die[2]:.0f} x {die[3]:.0f} um")

# Colour each component by its kind and its unit
groups = [
    ("mre_slice", 0xd8d8d8), ("fakeram", 0x8090c0), ("TAPCELL|FILLER|DECAP|TAP", 0xe8e8e8),
    ("u_crossbar", 0xe07020), ("u_arbiter", 0x20a040), ("u_csr", 0xa040c0), ("u_unicast", 0x2080e0),
    ("u_reset", 0xc02020), ("u_ingress", 0xe07020), ("u_cell_store", 0x20a040), ("u_hol", 0xa040c0),
    ("u_egress", 0x2080e0), ("u_group_table", 0xc0a020), ("", 0x606060),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index, 0) for index in range(len(groups) + 1)]

x0, y0, x1, y1 = die
edge = (x1 - x0) / 400
for border in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
    top.shapes(layers[-1]).insert(db.DBox(*border))
for name, master, x, y, orient in components:
    w, h = sizes.get(master, (0.3, 0.27))
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    x0, y0 = float(x) / units, float(y) / units
    for index, (pattern, colour) in enumerate(groups):
        if re.search(pattern, master) or re.search(pattern, name):
            top.shapes(layers[index]).insert(db.DBox(x0, y0, x0 + w, y0 + h))
            break

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index_of = view.show_layout(layout, False)
for index, (pattern, colour) in enumerate(groups + [("die", 0x000000)]):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index}/0@{index_of + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(png_file, width, height)
print(f"picture: wrote {png_file} ({width} x {height})")
