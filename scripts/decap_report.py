#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path


class ReportError(Exception):
    pass


# CAPACITANCE TABLE
def read_table(path, column):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReportError(f"can't read the capacitance table {path}: {error.strerror}")
    header = None
    values = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if header is None:
            header = words
            if header[0] != "cell" or column not in header:
                raise ReportError(f"{path}:{number}: header without 'cell' and '{column}'")
            continue
        if len(words) != len(header):
            raise ReportError(f"{path}:{number}: {len(words)} fields where the header has {len(header)}")
        try:
            value = float(words[header.index(column)])
        except ValueError:
            raise ReportError(f"{path}:{number}: '{words[header.index(column)]}' is not a number")
        if value <= 0:
            raise ReportError(f"{path}:{number}: capacitance of {words[0]} is not positive")
        values[words[0]] = value
    if not values:
        raise ReportError(f"{path} lists no cell")
    return values


# LEF
# Cell sizes, macro classes, pin directions and the row site's height.
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise ReportError(f"can't read the LEF {path}: {error.strerror}")
        macro = site = pin = None
        properties = False
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "PROPERTYDEFINITIONS":
                properties = True
            elif properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif keyword == "MACRO" and len(words) > 1:
                macro = masters.setdefault(words[1], {"class": "", "size": None, "pins": {}})
                pin = None
            elif keyword == "SITE" and len(words) > 1 and macro is None:
                site = words[1]
            elif keyword == "END" and len(words) > 1:
                if macro is not None and pin is None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
                elif pin is not None and words[1] == pin:
                    pin = None
                elif site is not None and words[1] == site:
                    site = None
            elif keyword == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
                macro["pins"].setdefault(pin, "")
            elif keyword == "DIRECTION" and macro is not None and pin is not None and len(words) > 1:
                macro["pins"][pin] = words[1]
            elif keyword == "CLASS" and macro is not None and pin is None and len(words) > 1:
                macro["class"] = words[1]
            elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
    return masters, sites


# DEF
def def_statements(lines):
    buffer = []
    for line in lines:
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReportError(f"can't read the DEF {path}: {error.strerror}")
    units = None
    rows = []
    components = {}
    blockages = []
    clock_nets = []
    declared = {}
    section = None
    ended = False
    with handle:
        body = []
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif stripped.startswith("ROW "):
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    try:
                        rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                                     int(words[11]), int(words[12])))
                    except (IndexError, ValueError):
                        raise ReportError(f"{path}:{number}: unreadable ROW")
                elif words and words[0] in ("COMPONENTS", "BLOCKAGES", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                    body = []
                elif stripped == "END DESIGN":
                    ended = True
                continue
            if stripped == f"END {section}":
                parse_section(section, body, components, blockages, clock_nets)
                section = None
                continue
            body.append(stripped)
    if not ended:
        raise ReportError(f"{path} has no END DESIGN: it is cut short or not a DEF")
    if units is None:
        raise ReportError(f"{path} has no UNITS DISTANCE MICRONS line")
    if not rows:
        raise ReportError(f"{path} has no ROW")
    if declared.get("COMPONENTS", 0) == 0:
        raise ReportError(f"{path} has no COMPONENTS")
    if len(components) != declared["COMPONENTS"]:
        raise ReportError(f"{path} declares {declared['COMPONENTS']} components and "
                          f"{len(components)} were read as placed")
    return units, rows, components, blockages, clock_nets


PLACED = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def parse_section(section, body, components, blockages, clock_nets):
    for statement in def_statements(body):
        if not statement.startswith("-"):
            continue
        if section == "COMPONENTS":
            match = PLACED.match(statement)
            if match:
                name, master, x, y, orientation = match.groups()
                components[name] = (master, int(x), int(y), orientation)
        elif section == "BLOCKAGES":
            # Hard placement blockages hold no cell; partial ones still do.
            if statement.startswith("- PLACEMENT") and "PARTIAL" not in statement and "SOFT" not in statement:
                for box in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                    blockages.append(tuple(int(value) for value in box.groups()))
        elif section == "NETS":
            head = statement.split(" + ", 1)
            if len(head) < 2 or not re.search(r"\+ USE CLOCK\b", statement):
                continue
            pins = [match.groups() for match in CONNECTION.finditer(head[0])]
            clock_nets.append((head[0].split()[1], pins))


# GEOMETRY
def cell_box(component, masters, units):
    master, x, y, orientation = component
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def box_distance(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0)
    dy = max(second[1] - first[3], first[1] - second[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def clip(box, window):
    x0, y0 = max(box[0], window[0]), max(box[1], window[1])
    x1, y1 = min(box[2], window[2]), min(box[3], window[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


# Area of window within any of the inside boxes and outside all of the outside boxes (None: the
# whole window counts as inside).
def covered_area(window, inside, outside):
    inside = None if inside is None else [box for box in (clip(box, window) for box in inside) if box]
    outside = [box for box in (clip(box, window) for box in outside) if box]
    if inside is not None and not inside:
        return 0
    boxes = (inside or []) + outside
    xs = sorted({window[0], window[2], *[edge for box in boxes for edge in (box[0], box[2])]})
    ys = sorted({window[1], window[3], *[edge for box in boxes for edge in (box[1], box[3])]})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2

            def hit(items):
                return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in items)

            if (inside is None or hit(inside)) and not hit(outside):
                area += (x1 - x0) * (y1 - y0)
    return area


# REPORT
def report(arguments):
    capacitance = read_table(arguments.capacitance, arguments.column)
    masters, sites = read_lefs(arguments.lef)
    units, rows, components, blockages, clock_nets = read_def(arguments.def_file)

    for name, (master, *_rest) in components.items():
        if master not in masters or masters[master]["size"] is None:
            raise ReportError(f"no LEF size for {master} (instance {name})")
    decaps = {name: component for name, component in components.items() if component[0] in capacitance}
    if not decaps:
        raise ReportError(f"{arguments.def_file} has no decap cell of {', '.join(sorted(capacitance))}")
    lines = []
    out = lines.append

    # COUNTS
    counts = Counter(component[0] for component in decaps.values())
    total_ff = sum(capacitance[master] * count for master, count in counts.items())
    out(f"Decap report of {arguments.def_file}")
    out(f"Capacitance from {arguments.capacitance}, column {arguments.column}")
    out("")
    out(f"{'cell':<20} {'count':>8} {'each_fF':>9} {'total_pF':>10}")
    for master in sorted(capacitance):
        count = counts.get(master, 0)
        out(f"{master:<20} {count:>8} {capacitance[master]:>9.2f} {capacitance[master] * count / 1000:>10.2f}")
    out(f"{'all':<20} {sum(counts.values()):>8} {'':>9} {total_ff / 1000:>10.2f}")
    out("")

    # CLOCK-TREE BUFFERS
    # A driver is an instance pin that its LEF calls an output, on a net marked USE CLOCK.
    drivers = {}
    for net, pins in clock_nets:
        for instance, pin in pins:
            if instance == "PIN" or instance not in components:
                continue
            master = components[instance][0]
            direction = masters[master]["pins"].get(pin)
            if direction is None:
                raise ReportError(f"no LEF pin {pin} on {master} (instance {instance}, net {net})")
            if direction == "OUTPUT" and masters[master]["class"] != "BLOCK":
                drivers[instance] = master
    if not clock_nets:
        raise ReportError(f"{arguments.def_file} has no net with USE CLOCK")
    if not drivers:
        raise ReportError(f"no clock net of {arguments.def_file} has a cell output on it")

    bin_size = max(round(arguments.clock_distance * units), units)
    bins = defaultdict(list)
    for name, component in decaps.items():
        box = cell_box(component, masters, units)
        bins[(box[0] // bin_size, box[1] // bin_size)].append((box, capacitance[component[0]]))
    reach = arguments.clock_distance * units
    near = []
    for instance in drivers:
        box = cell_box(components[instance], masters, units)
        total = 0.0
        for bx in range(box[0] // bin_size - 2, box[2] // bin_size + 2):
            for by in range(box[1] // bin_size - 2, box[3] // bin_size + 2):
                for decap_box, value in bins.get((bx, by), []):
                    if box_distance(box, decap_box) <= reach:
                        total += value
        near.append(total)
    none = sum(1 for value in near if value == 0)
    out(f"Decap within {arguments.clock_distance:g} um of a clock-tree buffer (edge to edge, fF)")
    out(f"  clock nets {len(clock_nets)}, buffers driving them {len(drivers)} "
        f"({', '.join(f'{master} {count}' for master, count in sorted(Counter(drivers.values()).items()))})")
    out(f"  min {min(near):.1f}  median {statistics.median(near):.1f}  max {max(near):.1f}")
    out(f"  buffers with none: {none} of {len(near)} ({100.0 * none / len(near):.1f}%)")
    out("")

    # ROWS BESIDE THE MACROS
    macro_boxes = [cell_box(component, masters, units) for component in components.values()
                   if masters[component[0]]["class"] == "BLOCK"]
    if not macro_boxes:
        raise ReportError(f"{arguments.def_file} has no macro (LEF class BLOCK)")
    margin = round(arguments.macro_distance * units)
    bands = [(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin) for box in macro_boxes]
    blocked = macro_boxes + blockages
    band_area = other_area = 0
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            raise ReportError(f"no LEF SITE {site} for the rows")
        width, height = sites[site]
        row_box = (x, y, x + max(count_x - 1, 0) * step_x + round(width * units),
                   y + max(count_y - 1, 0) * step_y + round(height * units))
        row_area = covered_area(row_box, None, blocked)
        beside = covered_area(row_box, bands, blocked)
        band_area += beside
        other_area += row_area - beside
    band_ff = other_ff = 0.0
    for component in decaps.values():
        box = cell_box(component, masters, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        value = capacitance[component[0]]
        if any(band[0] <= x < band[2] and band[1] <= y < band[3] for band in bands):
            band_ff += value
        else:
            other_ff += value
    scale = units * units
    out(f"Decap in rows within {arguments.macro_distance:g} um of a macro edge ({len(macro_boxes)} macros), "
        f"row area outside macros and hard placement blockages")
    out(f"{'rows':<16} {'row_area_um2':>13} {'decap_pF':>9} {'fF_per_um2':>10}")
    for label, area, value in (("beside macros", band_area, band_ff), ("elsewhere", other_area, other_ff)):
        density = value / (area / scale) if area else 0.0
        out(f"{label:<16} {area / scale:>13.0f} {value / 1000:>9.2f} {density:>10.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Decap cells of a routed layout and their capacitance")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--capacitance", required=True, help="table of scripts/decap_capacitance.py")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology, cell and macro LEF; give it once for each file")
    parser.add_argument("--column", default="small_signal_fF", help="column of the table to use")
    parser.add_argument("--clock-distance", type=float, default=10.0, help="um around each clock-tree buffer")
    parser.add_argument("--macro-distance", type=float, default=20.0, help="um beside each macro edge")
    parser.add_argument("--output", help="file for the report; it is printed too")
    arguments = parser.parse_args()
    try:
        text = report(arguments)
    except ReportError as error:
        print(f"decap_report: {error}", file=sys.stderr)
        sys.exit(1)
    print(text, end="")
    if arguments.output:
        Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
