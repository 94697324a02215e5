import collections

import pya


# KLayout ends a script that calls sys.exit with status 0 and no message, so faults are raised.
def fail(message):
    raise RuntimeError(f"decap_metal1_gaps.py: {message}")


def variable(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


gds_path = variable("gds")
out_path = variable("out")
reach_um = float(globals().get("reach") or 0.30)
decap_names = ("sg13g2_decap_4", "sg13g2_decap_8")
metal1 = (8, 0)
core_y_um, row_um, rail_half_um = 7.56, 3.78, 0.22

layout = pya.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
layer = layout.find_layer(*metal1)
if layer is None:
    fail(f"{gds_path} has no Metal1")
decaps = {layout.cell_by_name(name) for name in decap_names if layout.has_cell(name)}
if not decaps:
    fail(f"{gds_path} has no decap cell")


# METAL1 BY OWNER
# Decap cells, other cells, and the top level with its via cells (the router's Via1 pads).
def owner_region(kind):
    region = pya.Region()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.upper().startswith("VIA"):
            owner = "routing"
        elif instance.cell_index in decaps:
            owner = "decap"
        else:
            owner = "cell"
        if owner != kind:
            continue
        shapes = pya.Region(cell.begin_shapes_rec(layer))
        if shapes.is_empty():
            continue
        if instance.is_regular_array():
            fail(f"array instance of {cell.name}: not handled")
        region.insert(shapes.transformed(instance.cplx_trans))
    if kind == "routing":
        region.insert(pya.Region(top.shapes(layer)))
    return region


# RAIL BANDS
# Rails join every cell in a row, so only the shapes between the rails are compared.
box = top.bbox()
rails = pya.Region()
y = round(core_y_um / dbu)
while y <= box.top:
    half = round(rail_half_um / dbu)
    rails.insert(pya.Box(box.left, y - half, box.right, y + half))
    y += round(row_um / dbu)

fingers = owner_region("decap") - rails
others = {"neighbour cells": owner_region("cell") - rails, "routing": owner_region("routing") - rails}

# GAPS
lines = [f"Metal1 of decap cells against other Metal1 in {gds_path}, outside the rail bands, "
         f"gaps under {reach_um:.2f} um"]
for name, region in others.items():
    overlaps = (fingers & region).count()
    counts = collections.Counter()
    closest = None
    for pair in fingers.separation_check(region, round(reach_um / dbu)).each():
        gap = round(pair.distance() * dbu, 3)
        counts[gap] += 1
        if closest is None or gap < closest[0]:
            closest = (gap, pair.bbox().to_dtype(dbu))
    lines.append("")
    lines.append(f"{name}: {overlaps} overlaps, {sum(counts.values())} gaps")
    for gap in sorted(counts):
        lines.append(f"  {gap:.3f} um  {counts[gap]}")
    if closest:
        lines.append(f"  closest {closest[0]:.3f} um at {closest[1]}")
with open(out_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"decap_metal1_gaps.py: wrote {out_path}")
