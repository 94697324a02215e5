import os
import re

import pya


# KLayout ends a script that calls sys.exit with status 0 and no message, so faults are raised.
def fail(message):
    raise RuntimeError(f"gds.py: {message}")


# Inputs come as klayout -rd NAME=VALUE; lefs and cells are lists separated by spaces.
def variable(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def_path = variable("def")
top_name = variable("top")
out_path = variable("out")
lef_paths = [os.path.abspath(path) for path in variable("lefs").split()]
cell_paths = [os.path.abspath(path) for path in variable("cells").split()]
for path in [def_path, variable("tech"), variable("map"), *lef_paths, *cell_paths]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# READ THE DEF
# The technology's LEF list is relative to the DEF's folder, so it is given here in full instead;
# without it the vias are lost with no more than a warning.
technology = pya.Technology()
technology.load(variable("tech"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.map_file = os.path.abspath(variable("map"))
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no cell {top_name}")

# CELL LAYOUTS
# The DEF reader draws each cell from its LEF abstract. These drawings are cleared and the cells'
# GDS read on top, so that every instance takes the cell's real layout by name. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_paths:
    layout.read(path)

# Some cells of the SRAM's GDS are drawn empty in the kit; allow_empty names them.
allowed = re.compile(globals().get("allow_empty") or "$^")
used = set(top.called_cells())
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")
               and not allowed.fullmatch(layout.cell(index).name))
if empty:
    fail(f"{len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# WRITE
# Only the design's own tree is written, not the rest of the cell libraries.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(out_path, save)
print(f"gds.py: wrote {out_path} with {len(used)} cells under {top_name}")
