import os
import re

import pya


# KLayout ends a script that calls sys.exit with status 0 and no message, so faults are raised.
def fail(message):
    raise RuntimeError(f"spare_map.py: {message}")


def variable(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def_path = variable("def_file")
out_path = variable("out")
macro_size = [float(value) for value in variable("macro_size").split()]

# DEF
text = open(def_path).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not die or not section:
    fail(f"{def_path} has no units, die area or components")
scale = 1.0 / int(units.group(1))
outline = [pya.DPoint(int(x) * scale, int(y) * scale)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
macros = []
groups = {}
for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      section.group(1), re.M):
    point = (int(x) * scale, int(y) * scale)
    if master.startswith("RM_"):
        macros.append(point)
    match = re.match(r"spare_g(\d+)_", name)
    if match:
        groups.setdefault(match.group(1), []).append(point)
if not macros or not groups:
    fail(f"{def_path}: {len(macros)} macros and {len(groups)} spare groups")

# LAYOUT
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
layers = {name: layout.layer(number, 0) for number, name in enumerate(["outline", "macro", "spare"], 1)}
top.shapes(layers["outline"]).insert(pya.DPolygon(outline))
width, height = macro_size
for macro in macros:
    top.shapes(layers["macro"]).insert(pya.DBox(macro[0], macro[1], macro[0] + width, macro[1] + height))
for points in groups.values():
    left = min(x for x, y in points)
    bottom = min(y for x, y in points)
    right = max(x for x, y in points) + 20.0
    top_edge = max(y for x, y in points) + 3.78
    centre = pya.DPoint((left + right) / 2, (bottom + top_edge) / 2)
    top.shapes(layers["spare"]).insert(pya.DBox(centre.x - 12, centre.y - 12, centre.x + 12, centre.y + 12))

# PICTURE
# The view takes a layout from a file, so the drawing goes through a scratch GDS beside the picture.
scratch = out_path + ".gds"
layout.write(scratch)
view = pya.LayoutView()
view.load_layout(scratch, False)
view.max_hier()
for name, frame, fill, pattern in [("outline", 0x000000, 0xffffff, 1), ("macro", 0x7fa7d8, 0x7fa7d8, 0),
                                   ("spare", 0xd01c1c, 0xd01c1c, 0)]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(name) + 1}/0"
    properties.name = name
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(-20, -20, max(p.x for p in outline) + 20, max(p.y for p in outline) + 20))
view.save_image(out_path, 1200, int(1200 * (max(p.y for p in outline) + 40) / (max(p.x for p in outline) + 40)))
os.remove(scratch)
print(f"spare_map.py: {len(groups)} groups, wrote {out_path}")
