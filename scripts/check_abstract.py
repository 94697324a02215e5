import argparse
import re
import sys


def band_rectangles(points):
    """Rectilinear polygon as disjoint rectangles, one band between each pair of vertex heights."""
    edges = list(zip(points, points[1:] + points[:1]))
    heights = sorted({y for _, y in points})
    rects = []
    for bottom, top in zip(heights, heights[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges if x1 == x2 and (y1 < middle) != (y2 < middle))
        rects += [(left, bottom, right, top) for left, right in zip(crossings[::2], crossings[1::2])]
    return rects


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def inside(rect, region):
    return sum(overlap(rect, part) for part in region) == area(rect)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(rect[0] <= left and right <= rect[2] and rect[1] <= bottom and top <= rect[3] for rect in rects):
                total += (right - left) * (top - bottom)
    return total


def read_die(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not die:
        raise ValueError(f"no UNITS or DIEAREA in {path}")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    return int(units.group(1)), points


def read_macro(path, name, dbu):
    """SIZE, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)] of one macro."""
    lines = open(path).read().splitlines()
    start = lines.index(f"MACRO {name}")
    size = None
    pins = {}
    obstructions = []
    pin = None
    section = None
    layer = None

    def units(values):
        return [round(float(value) * dbu) for value in values]

    for line in lines[start + 1:]:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words == ["END", name]:
            return size, pins, obstructions
        if words[0] == "SIZE":
            size = tuple(units([words[1], words[3]]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "USE" and section == "pin":
            pins[pin][0] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = units(words[2:] if words[1] == "MASK" else words[1:])
            if words[0] == "RECT":
                shapes = [(min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))]
            else:
                shapes = band_rectangles(list(zip(values[::2], values[1::2])))
            target = pins[pin][1] if section == "pin" else obstructions
            target += [(layer, shape) for shape in shapes]
        elif words[0] == "END" and section == "pin" and words[1:] == [pin]:
            section = None
    raise ValueError(f"macro {name} in {path} has no END")


def main():
    parser = argparse.ArgumentParser(description="Check the block's LEF abstract against the die polygon of its layout.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", default="wsc_top")
    args = parser.parse_args()

    try:
        dbu, points = read_die(args.layout)
        size, pins, obstructions = read_macro(args.lef, args.macro, dbu)
    except (OSError, ValueError) as error:
        print(f"FAIL check_abstract: {error}")
        return 1

    outline = band_rectangles(points)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    # The notch is the bounding box less the L, band by band.
    notch = []
    for bottom, top in sorted({(rect[1], rect[3]) for rect in outline}):
        filled = sorted((rect[0], rect[2]) for rect in outline if rect[1] == bottom and rect[3] == top)
        edge = box[0]
        for left, right in filled + [(box[2], box[2])]:
            if left > edge:
                notch.append((edge, bottom, left, top))
            edge = max(edge, right)

    def microns(rect):
        return "(" + " ".join(f"{value / dbu:g}" for value in rect) + ")"

    faults = []
    if size != (box[2] - box[0], box[3] - box[1]):
        faults.append(f"SIZE {microns(size)} is not that of the bounding box {microns(box)}")

    overlap_rects = [rect for layer, rect in obstructions if layer == "OVERLAP"]
    if not overlap_rects:
        faults.append("no OVERLAP shape")
    elif not all(inside(rect, outline) for rect in overlap_rects) or union_area(overlap_rects) != sum(map(area, outline)):
        faults.append("the OVERLAP shapes are not the L")

    blocked = [(layer, rect) for layer, rect in obstructions if layer != "OVERLAP"]
    if not blocked:
        faults.append("no obstruction")
    in_notch = [(layer, rect) for layer, rect in blocked if any(overlap(rect, part) for part in notch)]
    for layer, rect in in_notch[:5]:
        faults.append(f"{layer} obstruction {microns(rect)} reaches into the notch")

    if not pins:
        faults.append("no pin")
    on_notch = 0
    for name, (use, shapes) in sorted(pins.items()):
        if not shapes:
            faults.append(f"pin {name} has no shape")
        for layer, rect in shapes:
            if not inside(rect, outline):
                faults.append(f"pin {name} {layer} {microns(rect)} is not inside the L")
            elif use not in ("POWER", "GROUND"):
                grown = (rect[0] - 1, rect[1] - 1, rect[2] + 1, rect[3] + 1)
                if inside(grown, outline):
                    faults.append(f"pin {name} {layer} {microns(rect)} does not touch the edge of the L")
                elif any(overlap(grown, part) for part in notch):
                    on_notch += 1

    figures = (f"{len(outline)} rectangles in the L, {len(notch)} in the notch, {len(overlap_rects)} OVERLAP shapes, "
               f"{len(blocked)} obstructions on {len({layer for layer, _ in blocked})} layers "
               f"({len(in_notch)} in the notch), {len(pins)} pins ({on_notch} shapes on notch edges)")
    if faults:
        print(f"FAIL check_abstract {args.lef}: {figures}; " + "; ".join(faults[:12]))
        return 1
    print(f"PASS check_abstract {args.lef}: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
