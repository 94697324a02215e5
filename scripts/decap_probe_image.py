import pya


# KLayout ends a script that calls sys.exit with status 0 and no message, so faults are raised.
def fail(message):
    raise RuntimeError(f"decap_probe_image.py: {message}")


def variable(name):
    value = globals().get(name)
    if not value:
        fail(f"-rd {name}=... is missing")
    return value


def numbers(text, count):
    values = [float(word) for word in text.split()]
    if len(values) != count:
        fail(f"'{text}' should hold {count} numbers")
    return values


gds_path = variable("gds")
out_path = variable("out")
window = pya.DBox(*numbers(variable("window"), 4))
gap = pya.DBox(*numbers(variable("gap"), 4))
shown = {(8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (189, 4): "cell outline"}

# VIEW
view = pya.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
layout = view.cellview(0).layout()
view.load_layer_props(variable("lyp"))
for layer in view.each_layer():
    layer.visible = (layer.source_layer, layer.source_datatype) in shown

# GAP MARKER AND LABELS
# Labels are given as "x y text" entries separated by semicolons.
marker = layout.layer(1000, 0)
top = layout.top_cell()
top.shapes(marker).insert(gap)
properties = pya.LayerPropertiesNode()
properties.source = "1000/0"
properties.name = "gap"
properties.frame_color = 0xff0000
properties.fill_color = 0xff0000
properties.dither_pattern = 1
properties.width = 3
view.insert_layer(view.end_layers(), properties)
ruler = pya.Annotation()
middle = gap.center().y
ruler.p1 = pya.DPoint(gap.left, middle)
ruler.p2 = pya.DPoint(gap.right, middle)
ruler.style = pya.Annotation.StyleArrowBoth
view.insert_annotation(ruler)
for entry in (globals().get("labels") or "").split(";"):
    words = entry.split(maxsplit=2)
    if len(words) == 3:
        label = pya.Annotation()
        label.p1 = label.p2 = pya.DPoint(float(words[0]), float(words[1]))
        label.fmt = words[2]
        label.style = pya.Annotation.StyleLine
        label.outline = pya.Annotation.OutlineDiag
        view.insert_annotation(label)

# PICTURE
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(window)
view.save_image(out_path, 900, int(900 * window.height() / window.width()))
print(f"decap_probe_image.py: wrote {out_path}")
