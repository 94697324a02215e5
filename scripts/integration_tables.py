import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SCRIPT = "scripts/integration_tables.py"
START_MARK = re.compile(r"^\.\. generated: (\S+)\s*$")
END_MARK = re.compile(r"^\.\. end generated: (\S+)\s*$")
SIDES = {(-1, 0): "west", (1, 0): "east", (0, 1): "north", (0, -1): "south"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class InputError(Exception):
    pass


def microns(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def point(value):
    return f"({microns(value[0])}, {microns(value[1])})"


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lead = "   * -" if index == 0 else "     -"
            lines.append(f"{lead} {cell}".rstrip())
    return "\n".join(lines)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except FileNotFoundError:
        raise InputError(f"no {what} at {path}")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the {what} {path}: {error}")


# LAYOUT

def read_layout(path):
    """Outline vertices and pins of a routed DEF, up to the end of its PINS section."""
    head = []
    try:
        with open(path) as file:
            for line in file:
                head.append(line)
                if line.startswith("END PINS"):
                    break
    except FileNotFoundError:
        raise InputError(f"no DEF at {path}")
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the DEF {path}: {error}")
    text = "".join(head)

    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    pins_start = re.search(r"^PINS (\d+) ;", text, re.M)
    if not (design and units and die):
        raise InputError(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if not pins_start or not text.endswith(("END PINS\n", "END PINS")):
        raise InputError(f"{path}: no complete PINS section")
    scale = int(units.group(1))
    vertices = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(vertices) == 2:
        (x1, y1), (x2, y2) = vertices
        vertices = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    if len(vertices) < 4:
        raise InputError(f"{path}: cannot read the DIEAREA '{die.group(1).strip()}'")

    section = text[pins_start.end():text.rindex("END PINS")]
    entries = re.split(r"^\s*- ", section, flags=re.M)[1:]
    if len(entries) != int(pins_start.group(1)):
        raise InputError(f"{path}: PINS states {pins_start.group(1)} pins and lists {len(entries)}")

    pins = []
    for entry in entries:
        name = entry.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", entry)
        ports = re.split(r"\+ PORT\b", entry)
        shapes = []
        for port in ports[1:] if len(ports) > 1 else ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\S+)", port)
            boxes = re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)* "
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if re.search(r"\+ (?:POLYGON|VIA)\b", port):
                raise InputError(f"{path}: pin {name} has a polygon or via shape, which this script does not read")
            if not place or place.group(3) not in ORIENTATIONS or not boxes:
                raise InputError(f"{path}: cannot read the shapes and placement of pin {name}")
            turn = ORIENTATIONS[place.group(3)]
            origin = (int(place.group(1)), int(place.group(2)))
            for layer, *corners in boxes:
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                shapes.append((layer, (origin[0] + min(a[0], b[0])) / scale, (origin[1] + min(a[1], b[1])) / scale,
                               (origin[0] + max(a[0], b[0])) / scale, (origin[1] + max(a[1], b[1])) / scale))
        supply = use is not None and use.group(1) in ("POWER", "GROUND")
        pins.append({"name": name, "supply": supply, "shapes": shapes})
    if not pins:
        raise InputError(f"{path}: no pins")
    return design.group(1), [(x / scale, y / scale) for x, y in vertices], pins


def outline_edges(vertices):
    """Each edge with its name: a side of the bounding box by its compass name, any other as a notch side."""
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    twice_area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(vertices, vertices[1:] + vertices[:1]))
    edges = []
    for start, end in zip(vertices, vertices[1:] + vertices[:1]):
        dx, dy = end[0] - start[0], end[1] - start[1]
        if (dx == 0) == (dy == 0):
            raise InputError(f"the outline edge {point(start)} to {point(end)} is not horizontal or vertical")
        direction = ((dx > 0) - (dx < 0), (dy > 0) - (dy < 0))
        outward = (-direction[1], direction[0]) if twice_area < 0 else (direction[1], -direction[0])
        on_box = (dx == 0 and start[0] in (min(xs), max(xs))) or (dy == 0 and start[1] in (min(ys), max(ys)))
        if on_box:
            name = SIDES[outward]
        else:
            name = f"notch, {SIDES[(-outward[0], -outward[1])]} side"
        edges.append({"start": start, "end": end, "name": name, "vertical": dx == 0,
                      "length": abs(dx) + abs(dy)})
    names = [edge["name"] for edge in edges]
    for index, edge in enumerate(edges):
        if names.count(edge["name"]) > 1:
            edge["name"] += f" {index}"
    return edges


def touched_edges(shape, edges):
    _, x0, y0, x1, y1 = shape
    found = []
    for index, edge in enumerate(edges):
        (ax, ay), (bx, by) = edge["start"], edge["end"]
        if edge["vertical"] and ax in (x0, x1) and min(ay, by) <= y0 and y1 <= max(ay, by):
            found.append(index)
        if not edge["vertical"] and ay in (y0, y1) and min(ax, bx) <= x0 and x1 <= max(ax, bx):
            found.append(index)
    return found


def signal_pins_by_edge(pins, edges):
    by_edge = {index: [] for index in range(len(edges))}
    for pin in pins:
        if pin["supply"]:
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, not one")
        shape = pin["shapes"][0]
        touching = touched_edges(shape, edges)
        if len(touching) != 1:
            raise InputError(f"signal pin {pin['name']} touches {len(touching)} edges of the outline, not one")
        edge = edges[touching[0]]
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin["name"])
        centre = ((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
        by_edge[touching[0]].append({
            "name": pin["name"], "bus": match.group(1) if match else pin["name"],
            "bit": int(match.group(2)) if match else None, "layer": shape[0], "centre": centre,
            "position": centre[1] if edge["vertical"] else centre[0],
        })
    return by_edge


def outline_table(edges, by_edge):
    rows = []
    for index, edge in enumerate(edges):
        count = len(by_edge[index])
        rows.append([point(edge["start"]), edge["name"], microns(edge["length"]), str(count) if count else "none"])
    return list_table(["vertex (um)", "edge to the next vertex", "length (um)", "signal pins"], rows)


def pin_rows(members):
    """Rows of one edge: each bus cut where its bits stop running at one step on one layer, then
    neighbouring single pins at one step on one layer joined."""
    buses = {}
    for pin in members:
        buses.setdefault(pin["bus"], []).append(pin)
    runs = []
    for bus, bits in buses.items():
        if any(pin["bit"] is None for pin in bits):
            if len(bits) > 1:
                raise InputError(f"pin {bus} is both a bus and a single pin")
            runs.append(bits)
            continue
        bits.sort(key=lambda pin: pin["bit"])
        run = [bits[0]]
        for pin in bits[1:]:
            step = round(pin["position"] - run[-1]["position"], 3)
            if (pin["bit"] != run[-1]["bit"] + 1 or pin["layer"] != run[-1]["layer"]
                    or (len(run) > 1 and step != round(run[1]["position"] - run[0]["position"], 3))):
                runs.append(run)
                run = [pin]
            else:
                run.append(pin)
        runs.append(run)
    runs.sort(key=lambda run: min(pin["position"] for pin in run))

    rows = []
    for run in runs:
        single = len(run) == 1
        if single and rows and rows[-1]["single"] and rows[-1]["pins"][-1]["layer"] == run[0]["layer"]:
            previous = rows[-1]["pins"]
            step = round(run[0]["position"] - previous[-1]["position"], 3)
            if len(previous) == 1 or step == round(previous[1]["position"] - previous[0]["position"], 3):
                previous.append(run[0])
                continue
        rows.append({"single": single, "pins": list(run)})

    table = []
    for row in rows:
        pins = row["pins"]
        first, last = pins[0], pins[-1]
        if row["single"]:
            label = ", ".join(f"``{pin['name']}``" for pin in pins)
        else:
            label = f"``{first['bus']}[{last['bit']}:{first['bit']}]``"
        pitch = microns(abs(pins[1]["position"] - pins[0]["position"])) if len(pins) > 1 else ""
        table.append([label, first["layer"], point(first["centre"]), point(last["centre"]), pitch])
    return table


def supply_table(pins):
    rows = []
    axes = set()
    for pin in pins:
        if not pin["supply"]:
            continue
        shapes = pin["shapes"]
        if not shapes:
            raise InputError(f"supply pin {pin['name']} has no shape")
        vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in shapes)
        horizontal = all(x1 - x0 > y1 - y0 for _, x0, y0, x1, y1 in shapes)
        if not (vertical or horizontal):
            raise InputError(f"supply pin {pin['name']} has both vertical and horizontal shapes")
        axes.add("x" if vertical else "y")
        across = 1 if vertical else 2
        centres = sorted((shape[across] + shape[across + 2]) / 2 for shape in shapes)
        widths = sorted({round(shape[across + 2] - shape[across], 3) for shape in shapes})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        layers = sorted({shape[0] for shape in shapes})

        def spread(values):
            return microns(values[0]) if len(values) == 1 else f"{microns(values[0])} to {microns(values[-1])}"

        rows.append([f"``{pin['name']}``", ", ".join(layers), str(len(shapes)), spread(widths),
                     spread(pitches) if pitches else "",
                     f"{microns(centres[0])} and {microns(centres[-1])}"])
    if not rows:
        raise InputError("the DEF has no supply pin")
    if len(axes) > 1:
        raise InputError("the supply pins run in both directions, which one table column cannot give")
    return list_table(["pin", "layer", "shapes", "width (um)", "pitch (um)",
                       f"first and last centre, {axes.pop()} (um)"], rows)


# SKEW SCHEDULE

def read_skew(path):
    lines = read_text(path, "skew schedule report").splitlines()
    taken = 0

    def take():
        nonlocal taken
        if taken >= len(lines):
            raise InputError(f"{path}: the report ends at line {len(lines)}, before its line of unscheduled pins")
        taken += 1
        return lines[taken - 1]

    def fail(message):
        raise InputError(f"{path} line {taken}: {message}")

    def take_blank():
        line = take()
        if line.strip():
            fail(f"cannot read the line '{line}', where a blank line belongs")

    def rows_until_blank():
        while True:
            line = take()
            if not line.strip():
                return
            yield line

    if not take().startswith("Skew schedule at "):
        fail("not a skew schedule report")
    take_blank()

    # CLOCK TABLE
    if take().split() != ["clock", "corner", "registers", "mean", "min", "max", "skew"]:
        fail("no clock table header")
    for line in rows_until_blank():
        fields = line.split()
        try:
            if len(fields) != 7:
                raise ValueError
            int(fields[2])
            [float(value) for value in fields[3:]]
        except ValueError:
            fail(f"cannot read the clock row '{line}'")

    # PIN TABLE
    header = ["pin", "clock", "target", "slow", "fast", "error", "margin", "schedule"]
    if take().split() != header:
        fail(f"no pin table header with the columns {' '.join(header)}")
    scheduled = {}
    for line in rows_until_blank():
        fields = line.split()
        try:
            if len(fields) != 8 or not re.fullmatch(r"\S+/\S+", fields[0]):
                raise ValueError
            [float(value) for value in fields[2:7]]
        except ValueError:
            fail(f"cannot read the pin row '{line}'")
        if fields[0] in scheduled:
            fail(f"pin {fields[0]} is listed twice")
        scheduled[fields[0]] = dict(zip(header[1:], fields[1:]))
    if not scheduled:
        fail("the pin table is empty")

    line = take()
    largest = re.fullmatch(r"largest error at the slow corner (\d+\.\d+) ns, against (\d+(?:\.\d+)?) ns allowed", line)
    if not largest:
        fail(f"cannot read the line '{line}'")
    allowed = largest.group(2)
    take_blank()

    groups = {}
    for line in rows_until_blank():
        match = re.fullmatch(r"(\w+): (.+)", line)
        if not match:
            fail(f"cannot read the schedule line '{line}'")
        groups[match.group(1)] = match.group(2)

    # PATHS BEHIND THE OFFSETS
    line = take()
    if line != "Paths behind the offsets (ns)":
        fail(f"cannot read the line '{line}', where the section of paths begins")
    take_blank()
    while take().split() != ["mode", "check", "corner", "kind", "slack", "without", "path"]:
        pass
    paths = {}
    current = None
    while True:
        line = take()
        if not line.strip():
            current = None
            continue
        if line.startswith("Macro clock pins left unscheduled:"):
            unscheduled = line.split(":", 1)[1].split()
            break
        pin_line = re.fullmatch(r"(\S+) \((\S+), target ([+-]\d+\.\d+), (\w+)\)", line)
        path_line = re.fullmatch(r"(\S+)\s+(setup|hold)\s+(\S+)\s+(launch|capture)\s+([+-]\d+\.\d+)\s+"
                                 r"([+-]\d+\.\d+)\s+(\S+) -> (\S+)", line)
        unconstrained = re.fullmatch(r"(\S+)\s+(setup|hold)\s+(\S+)\s+-\s+-\s+-\s+no constrained path", line)
        if pin_line and current is None:
            current = pin_line.group(1)
            entry = scheduled.get(current)
            if entry is None:
                fail(f"paths for {current}, which the pin table does not list")
            if current in paths:
                fail(f"a second set of paths for {current}")
            if (entry["clock"], entry["target"], entry["schedule"]) != pin_line.group(2, 3, 4):
                fail(f"the paths of {current} name another clock, target or schedule than its row")
            paths[current] = []
        elif path_line and current is not None:
            mode, check, corner, kind, slack, without, start, end = path_line.groups()
            paths[current].append({"mode": mode, "check": check, "corner": corner, "kind": kind,
                                   "slack": slack, "without": without, "start": start, "end": end})
        elif not (unconstrained and current is not None):
            fail(f"cannot read the line '{line}'")
    if not unscheduled:
        fail("the line of unscheduled pins names neither pins nor none")
    if unscheduled == ["none"]:
        unscheduled = []

    for pin in scheduled:
        if not paths.get(pin):
            raise InputError(f"{path}: no constrained path is given for {pin}")
    for group in sorted({entry["schedule"] for entry in scheduled.values()}):
        if group not in groups:
            raise InputError(f"{path}: the schedule {group} has no reason line")
    return scheduled, paths, allowed, unscheduled


def short_name(name, macro):
    """A path point relative to the macro: the macro's own pin by its pin name, a register by its
    instance below the hierarchy that it shares with the macro."""
    if "/" not in name:
        return name
    instance, pin = name.rsplit("/", 1)
    if instance == macro:
        return pin
    instance = re.sub(r"\$.*", "", instance)
    own = instance.split(".")
    shared = 0
    for mine, theirs in zip(own[:-1], macro.split(".")):
        if mine != theirs:
            break
        shared += 1
    return ".".join(own[shared:])


def needing_path(pin, candidates):
    """The path whose slack without the offset is least, then whose slack is least. Modes that give
    the same path with the same figures are named together."""
    best = min(candidates, key=lambda path: (float(path["without"]), float(path["slack"])))
    same = ("check", "corner", "kind", "slack", "without", "start", "end")
    modes = []
    for path in candidates:
        if all(path[key] == best[key] for key in same) and path["mode"] not in modes:
            modes.append(path["mode"])
    macro = pin.rsplit("/", 1)[0]
    text = (f"{best['check']}, {' and '.join(modes)}, {best['corner']}: ``{short_name(best['start'], macro)}`` "
            f"to ``{short_name(best['end'], macro)}``")
    return text, best["slack"], best["without"]


def skew_table(scheduled, paths, allowed):
    rows = []
    for pin, entry in scheduled.items():
        reason, slack, without = needing_path(pin, paths[pin])
        rows.append([f"``{pin}``", entry["clock"], entry["target"], reason, slack, without,
                     entry["slow"], entry["fast"], entry["error"]])
    return list_table(["pin", "clock", "target (ns)", "path that needs the offset most", "slack (ns)",
                       "slack without the offset (ns)", "routed slow (ns)", "routed fast (ns)",
                       f"landing error (ns), {allowed} allowed"], rows)


def unscheduled_block(unscheduled):
    if not unscheduled:
        return "Every macro clock pin is scheduled, so the schedule decided against no offset."
    return list_table(["macro clock pin left on its tree without an offset"], [[f"``{pin}``"] for pin in unscheduled])


# SCAN CHAINS

def chain_table(path):
    chains = []
    for number, line in enumerate(read_text(path, "scan chain map").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 6 or not fields[1].isdigit() or not fields[5].isdigit():
                raise InputError(f"{path} line {number}: cannot read the chain line '{line.strip()}'")
            chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3], "domain": fields[4],
                           "length": int(fields[5]), "flops": 0})
        elif len(fields) == 1 and chains:
            chains[-1]["flops"] += 1
        else:
            raise InputError(f"{path} line {number}: cannot read the line '{line.strip()}'")
    if not chains:
        raise InputError(f"{path}: no chain")
    if sorted(chain["index"] for chain in chains) != list(range(len(chains))):
        raise InputError(f"{path}: the chains are not numbered 0 to {len(chains) - 1}")
    for chain in chains:
        if chain["flops"] != chain["length"] or not chain["length"]:
            raise InputError(f"{path}: chain {chain['index']} states {chain['length']} flops and lists {chain['flops']}")
    rows = [[str(chain["index"]), f"``{chain['in']}``, ``{chain['out']}``", f"{chain['domain']}_clk",
             str(chain["length"])] for chain in sorted(chains, key=lambda chain: chain["index"])]
    return list_table(["chain", "scan input and output", "clock domain", "flops"], rows)


def check_signoff_report(path, layout_path, design):
    try:
        report = json.loads(read_text(path, "sign-off report"))
        inputs = dict(report["inputs"])
        name = report["top"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the sign-off report {path}: {error}")
    if name != design:
        raise InputError(f"the sign-off report {path} is of {name}, the DEF of {design}")
    digest = hashlib.sha256()
    with open(layout_path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in inputs.values():
        raise InputError(f"the sign-off report {path} did not read this DEF ({layout_path}, SHA-256 {digest.hexdigest()})")


# SIGN-OFF TIMING
# The timer's tables of each mode and corner: a sink row per register clock pin with its arrival, and a
# slack row per endpoint with its worst path's start.
TIMING_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
NOTCH_STAGES = [
    ("input ports to the address registers",
     lambda end, start: start.startswith("wpg_")),
    ("address and table-select registers to the table macros' read port",
     lambda end, start: re.match(r"g_table\[\d+\]\.u_table\.u_macro/B_", end) and not end.endswith("/B_CLK")),
    ("table read and read-valid register to the entry registers",
     lambda end, start: end.startswith("u_table_port.wpg_entry") and not end.endswith("/SCD")),
    ("entry registers to the output ports",
     lambda end, start: end.startswith("wpg_")),
]


def read_timing(folder, mode, corner):
    path = Path(folder) / mode / TIMING_CORNERS[corner] / "sta.tsv"
    sinks = {}
    slacks = []
    for number, line in enumerate(read_text(path, "timing table").splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "sink":
                sinks.setdefault(fields[1], []).append(float(fields[3]))
            elif fields[0] == "slack":
                slacks.append((fields[2], float(fields[4]), fields[5], fields[6]))
        except (IndexError, ValueError):
            raise InputError(f"{path} line {number}: cannot read '{line}'")
    if not sinks or not slacks:
        raise InputError(f"{path} has no sink or no slack rows")
    return sinks, slacks


def clock_table(folder):
    rows = []
    for mode in ("func", "shift"):
        by_corner = {corner: read_timing(folder, mode, corner)[0] for corner in TIMING_CORNERS}
        for clock in sorted(by_corner["slow"]):
            slow, fast = by_corner["slow"][clock], by_corner["fast"].get(clock)
            if not fast or len(fast) != len(slow):
                raise InputError(f"{clock} in {mode} has other registers at the fast corner")
            rows.append([clock, mode, f"{len(slow):,}", f"{sum(slow) / len(slow):.3f}", f"{max(slow):.3f}",
                         f"{sum(fast) / len(fast):.3f}",
                         f"{max(slow) - min(slow):.3f} and {max(fast) - min(fast):.3f}"])
    return list_table(["clock", "mode", "registers", "mean arrival, slow (ns)", "latest register, slow (ns)",
                       "mean arrival, fast (ns)", "skew, slow and fast (ns)"], rows)


def notch_table(folder):
    slacks = {corner: read_timing(folder, "func", corner)[1] for corner in TIMING_CORNERS}
    rows = []
    for name, matches in NOTCH_STAGES:
        row = [name]
        for check in ("setup", "hold"):
            for corner in TIMING_CORNERS:
                kinds = (check, "output " + check)
                found = [slack for kind, slack, end, start in slacks[corner] if kind in kinds and matches(end, start)]
                if not found:
                    raise InputError(f"no {check} path of the stage '{name}' at the {corner} corner")
                row.append(f"{min(found):+.3f}")
        rows.append(row)
    return list_table(["stage", "setup, slow (ns)", "setup, fast (ns)", "hold, slow (ns)", "hold, fast (ns)"], rows)


# OUTPUT

def block(name, body, run):
    return (f".. generated: {name}\n\n{body}\n\nGenerated by {SCRIPT} from run {run}.\n\n"
            f".. end generated: {name}\n")


def splice(path, blocks):
    lines = read_text(path, "document").splitlines(keepends=True)
    output = []
    done = set()
    index = 0
    while index < len(lines):
        start = START_MARK.match(lines[index])
        if END_MARK.match(lines[index]):
            raise InputError(f"{path} line {index + 1}: an end of a generated block without its start")
        if not start:
            output.append(lines[index])
            index += 1
            continue
        name = start.group(1)
        if name not in blocks:
            raise InputError(f"{path} line {index + 1}: the block {name} is not one that this script makes")
        if name in done:
            raise InputError(f"{path} line {index + 1}: the block {name} appears twice")
        end = index + 1
        while end < len(lines) and not END_MARK.match(lines[end]) and not START_MARK.match(lines[end]):
            end += 1
        if end == len(lines) or START_MARK.match(lines[end]) or END_MARK.match(lines[end]).group(1) != name:
            raise InputError(f"{path} line {index + 1}: the block {name} has no end line of its own")
        output.append(blocks[name])
        done.add(name)
        index = end + 1
    missing = [name for name in blocks if name not in done]
    if missing:
        raise InputError(f"{path} has no block {', '.join(missing)}")
    Path(path).write_text("".join(output))
    return len(done)


def main():
    parser = argparse.ArgumentParser(description="Print the tables of the integration notes from a routed run.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--skew", required=True, help="routed skew schedule report")
    parser.add_argument("--chains", required=True, help="scan chain map")
    parser.add_argument("--signoff-report", help="sign-off report.json that must have read the DEF")
    parser.add_argument("--signoff-timing", required=True, help="sign-off's timing folder of the same run")
    parser.add_argument("--run", required=True, help="run named under each table")
    parser.add_argument("--skew-run", help="run of the skew report, when it is not --run")
    parser.add_argument("--splice", metavar="DOCUMENT", help="replace the generated blocks of DOCUMENT in place")
    args = parser.parse_args()

    try:
        design, vertices, pins = read_layout(args.layout)
        if args.signoff_report:
            check_signoff_report(args.signoff_report, args.layout, design)
        edges = outline_edges(vertices)
        by_edge = signal_pins_by_edge(pins, edges)
        blocks = {"outline": block("outline", outline_table(edges, by_edge), args.run)}
        for index, edge in enumerate(edges):
            if by_edge[index]:
                name = "pins-" + re.sub(r"[^a-z0-9]+", "-", edge["name"].replace(" side", "")).strip("-")
                blocks[name] = block(name, list_table(["pins", "layer", "first centre (um)", "last centre (um)",
                                                       "pitch (um)"], pin_rows(by_edge[index])), args.run)
        blocks["supply"] = block("supply", supply_table(pins), args.run)

        skew_run = args.skew_run or args.run
        scheduled, paths, allowed, unscheduled = read_skew(args.skew)
        blocks["skew-schedule"] = block("skew-schedule", skew_table(scheduled, paths, allowed), skew_run)
        blocks["skew-unscheduled"] = block("skew-unscheduled", unscheduled_block(unscheduled), skew_run)
        blocks["scan-chains"] = block("scan-chains", chain_table(args.chains), args.run)
        blocks["clocks"] = block("clocks", clock_table(args.signoff_timing), args.run)
        blocks["table-entry"] = block("table-entry", notch_table(args.signoff_timing), args.run)

        if args.splice:
            count = splice(args.splice, blocks)
            print(f"integration_tables: {count} blocks replaced in {args.splice}", file=sys.stderr)
        else:
            print("\n".join(blocks.values()), end="")
    except (InputError, OSError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
