import os
import sys

import pya


# KLayout exits with status 0 on sys.exit with a message, so the status is given apart.
def fail(message):
    print(f"gds_move_cell.py: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"no value for '{name}' (give -rd {name}=...)")
    return value


source = setting("source")
target = setting("target")
top_name = setting("top", "wsc_top")
cell_name = setting("cell", "sg13g2_inv_1")
index = int(setting("index", "0"))
shift = float(setting("dx", "0.48"))
layer_spec = globals().get("layer", "")

if os.path.abspath(source) == os.path.abspath(target):
    fail("target is the source")

layout = pya.Layout()
layout.read(source)
if not layout.has_cell(top_name) or not layout.has_cell(cell_name):
    fail(f"{source} lacks {top_name} or {cell_name}")
top = layout.cell(top_name)
cell = layout.cell(cell_name)
step = pya.DTrans(shift, 0.0)

# ONE INSTANCE OF THE TOP
if not layer_spec:
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    instances.sort(key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))
    if index >= len(instances):
        fail(f"{top_name} holds {len(instances)} instances of {cell_name}")
    instance = instances[index]
    before = instance.dcplx_trans.disp
    instance.transform(step)
    print(f"moved instance {index} of {cell_name} in {top_name} from {before} to {instance.dcplx_trans.disp}")

# ONE SHAPE OF THE CELL ITSELF
# Every placement of the cell changes, while the cell keeps its name.
else:
    number, datatype = (int(part) for part in layer_spec.split("/"))
    layer_index = layout.find_layer(number, datatype)
    shapes = list(cell.shapes(layer_index).each()) if layer_index is not None else []
    if index >= len(shapes):
        fail(f"{cell_name} has {len(shapes)} shapes on {layer_spec}")
    shape = shapes[index]
    before = shape.dbbox()
    shape.transform(step)
    print(f"moved shape {index} on {layer_spec} of {cell_name} from {before} to {shape.dbbox()}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"wrote {target}")
