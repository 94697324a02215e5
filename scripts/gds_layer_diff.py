import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

ROUTING_NAMES = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
                 "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
MAX_THREADS = 4
TEXT_PROPERTY = "string"


class CheckError(Exception):
    pass


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        raise CheckError(f"no value for '{name}' (give -rd {name}=...)")
    return value


# KIT LAYER NAMES

def kit_layers(path):
    if not os.path.isfile(path):
        raise CheckError(f"no layer properties file {path}")
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        name = (properties.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)\s*$", properties.findtext("source") or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    found = {name.split(".")[0] for name in names.values()}
    missing = [name for name in ROUTING_NAMES if name not in found]
    if missing:
        raise CheckError(f"{path} does not name {', '.join(missing)}")

    # Classify by layer number, so that a datatype the kit does not list keeps its class.
    routing = {key[0] for key, name in names.items() if name.split(".")[0] in ROUTING_NAMES}
    mixed = sorted({key[0] for key, name in names.items()
                    if key[0] in routing and name.split(".")[0] not in ROUTING_NAMES})
    if mixed:
        raise CheckError(f"{path} gives layer numbers {mixed} both routing and other names")
    return names, routing


# LAYOUTS

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if not layout.has_cell(top_name):
        raise CheckError(f"{path} has no cell {top_name}")
    return layout, layout.cell(top_name)


def layer_contents(layout, top):
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    contents = {}
    for index in layout.layer_indexes():
        shapes = [cell.shapes(index) for cell in cells]
        polygons = any(any(True for _ in layer.each(pya.Shapes.SRegions)) for layer in shapes)
        texts = any(any(True for _ in layer.each(pya.Shapes.STexts)) for layer in shapes)
        if polygons or texts:
            info = layout.get_info(index)
            contents[(info.layer, info.datatype)] = (index, polygons, texts)
    return contents


# COMPARISON

def xor_layer(store, sides, key, dbu):
    regions = [pya.Region(layout.begin_shapes(top, layout.layer(pya.LayerInfo(*key))), store)
               for layout, top, _ in sides]
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        return 0.0, 0

    # Merge the flat result, since pieces from different cells can touch or overlap.
    flat = difference.flatten().merged()
    return flat.area() * dbu * dbu, flat.count()


def text_changes(store, sides, key):
    # Texts become 2 dbu squares carrying their string, so that a boolean that respects
    # properties finds moved and renamed texts in one pass.
    marks = [pya.Texts(layout.begin_shapes(top, layout.layer(pya.LayerInfo(*key))), store)
             .polygons(1, TEXT_PROPERTY) for layout, top, _ in sides]
    same = pya.Region.SamePropertiesConstraint
    return marks[0].not_(marks[1], same).count() + marks[1].not_(marks[0], same).count()


# REPORT

def layer_label(names, key):
    name = names.get(key, "-")
    layer, _, purpose = name.partition(".")
    return layer, purpose or "-"


def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if path:
        folder = os.path.dirname(path)
        if folder:
            os.makedirs(folder, exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)


def compare():
    start = time.time()
    base_path = setting("base")
    new_path = setting("new")
    top_name = setting("top", "wsc_top")
    threads = min(int(setting("threads", str(MAX_THREADS))), MAX_THREADS)
    pdk_root = os.environ.get("PDK_ROOT", "")
    lyp_default = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp") if pdk_root else None
    lyp_path = setting("lyp", lyp_default)

    names, routing = kit_layers(lyp_path)
    base_layout, base_top = read_layout(base_path, top_name)
    new_layout, new_top = read_layout(new_path, top_name)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-9:
        raise CheckError(f"database units differ: {base_layout.dbu:g} um in base, {new_layout.dbu:g} um in new")
    dbu = base_layout.dbu

    base_contents = layer_contents(base_layout, base_top)
    new_contents = layer_contents(new_layout, new_top)
    keys = sorted(set(base_contents) | set(new_contents))
    if not keys:
        raise CheckError(f"{top_name} holds no shapes in either file")
    sides = [(base_layout, base_top, base_contents), (new_layout, new_top, new_contents)]
    store = pya.DeepShapeStore()
    store.threads = threads

    # TABLE
    lines = [
        f"base   {base_path}",
        f"new    {new_path}",
        f"top    {top_name}, base {base_top.dbbox()}, new {new_top.dbbox()}, dbu {dbu:g} um",
        f"names  {lyp_path}",
        "",
        f"{'layer':<12} {'purpose':<9} {'gds':<7} {'class':<8} {'base':<5} {'new':<5} "
        f"{'xor um2':>14} {'xor polygons':>13} {'text diffs':>11}",
    ]
    base_changes = []
    routing_changes = []
    for key in keys:
        layer, purpose = layer_label(names, key)
        category = "routing" if key[0] in routing else "base"
        in_base = key in base_contents
        in_new = key in new_contents
        contents = [side[2].get(key, (None, False, False)) for side in sides]
        area, polygons = 0.0, 0
        if contents[0][1] or contents[1][1]:
            area, polygons = xor_layer(store, sides, key, dbu)
        texts = 0
        if contents[0][2] or contents[1][2]:
            texts = text_changes(store, sides, key)
        gds = f"{key[0]}/{key[1]}"
        lines.append(f"{layer:<12} {purpose:<9} {gds:<7} {category:<8} "
                     f"{'yes' if in_base else 'no':<5} {'yes' if in_new else 'no':<5} "
                     f"{area:>14.4f} {polygons:>13d} {texts:>11d}")
        if polygons == 0 and texts == 0 and in_base == in_new:
            continue
        summary = f"{layer} {gds} ({area:.4f} um2, {polygons} polygons"
        summary += f", {texts} text diffs" if texts else ""
        summary += ", absent in base)" if not in_base else ", absent in new)" if not in_new else ")"
        (routing_changes if category == "routing" else base_changes).append(summary)

    # VERDICT
    elapsed = time.time() - start
    lines += ["", f"{len(keys)} layers compared on {threads} threads in {elapsed:.0f} s"]
    if base_changes:
        verdict = f"FAIL gds_layer_diff: base layers differ: {', '.join(base_changes)}"
        if routing_changes:
            verdict += f"; routing layers changed: {', '.join(routing_changes)}"
    elif routing_changes:
        verdict = f"PASS gds_layer_diff: base layers equal; routing layers changed: {', '.join(routing_changes)}"
    else:
        verdict = "PASS gds_layer_diff: base layers equal; no layer changed"
    lines.append(verdict)
    return lines, not base_changes


report_path = globals().get("report", "")
try:
    report_lines, passed = compare()
except CheckError as error:
    report_lines, passed = [f"FAIL gds_layer_diff: {error}"], False
except Exception as error:
    report_lines, passed = [f"FAIL gds_layer_diff: {type(error).__name__}: {error}"], False
write_report(report_path, report_lines)
sys.exit(0 if passed else 1)
