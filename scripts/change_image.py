# Picture of a metal-only change: the wiring that differs between two GDS files of the block, over the
# cell outlines of the area it spans, with the spares that the change used filled in.
# klayout -zz -r scripts/change_image.py -rd base=A.gds -rd new=B.gds -rd top=wsc_top -rd used=LIST -rd out=P.png
import sys

import pya

ROUTING = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0), (125, 0), (126, 0)]
BOUNDARY = (189, 4)
MARGIN_UM = 15.0
SEARCH_UM = 250.0
PIXELS_PER_UM = 4


def fail(message):
    print(f"FAIL change_image: {message}")
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        fail(f"{path} has no cell {top}")
    return layout, cell


def used_spares(path):
    names = set()
    for line in open(path):
        if line.startswith("#") or line.startswith("instance\t") or not line.strip():
            continue
        names.add(line.split("\t")[0])
    if not names:
        fail(f"no used spare in {path}")
    return names


for name in ("base", "new", "top", "used", "out"):
    if name not in globals():
        fail(f"no value for '{name}' (give -rd {name}=...)")

base_layout, base_top = read(base)
new_layout, new_top = read(new)
spares = used_spares(used)
dbu = new_layout.dbu

# CHANGED WIRING
# Compared within SEARCH_UM of the used spares, which holds every wire that joins them.
spare_box = pya.Box()
for instance in new_top.each_inst():
    if instance.has_prop_id() and str(instance.property(1)) in spares:
        spare_box += instance.bbox()
if spare_box.empty():
    fail(f"none of the used spares is in {new}")
search = spare_box.enlarged(int(SEARCH_UM / dbu), int(SEARCH_UM / dbu))
changed = pya.Region()
for layer, datatype in ROUTING:
    shapes = []
    for layout, cell in ((base_layout, base_top), (new_layout, new_top)):
        index = layout.find_layer(layer, datatype)
        region = pya.Region() if index is None else pya.Region(cell.begin_shapes_rec_touching(index, search))
        shapes.append(region & pya.Region(search))
    changed += shapes[0] ^ shapes[1]
changed.merge()
if changed.is_empty():
    fail("the two files have the same wiring")
box = changed.bbox().enlarged(int(MARGIN_UM / dbu), int(MARGIN_UM / dbu))

# PICTURE
picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell(top)
wiring = picture.layer(1, 0)
outlines = picture.layer(2, 0)
used_cells = picture.layer(3, 0)
cell.shapes(wiring).insert(changed)
found = set()
for instance in new_top.each_inst():
    bounds = instance.bbox()
    if not bounds.overlaps(box):
        continue
    # The GDS writer keeps each instance's name as property 1.
    name = instance.property(1) if instance.has_prop_id() else None
    name = str(name or "")
    target = used_cells if name in spares else outlines
    if name in spares:
        found.add(name)
    cell.shapes(target).insert(bounds)
missing = spares - found
if missing:
    fail(f"used spares not found by instance name in the area: {', '.join(sorted(missing))}")

picture_file = out + ".gds"
picture.write(picture_file)
view = pya.LayoutView()
view.load_layout(picture_file, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for layer, colour, fill in ((2, 0x909090, False), (3, 0xf0b000, True), (1, 0xd01020, True)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(pya.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
width = int(box.width() * dbu * PIXELS_PER_UM)
height = int(box.height() * dbu * PIXELS_PER_UM)
view.save_image(out, width, height)
print(f"PASS change_image: {changed.count()} changed shapes, {len(found)} used spares, area "
      f"{box.left * dbu:.1f} {box.bottom * dbu:.1f} {box.right * dbu:.1f} {box.top * dbu:.1f} um, {out}")
