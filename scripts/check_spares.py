#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

DEFAULT_LEFS = [
    ("FLOW_HOME", "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
    ("PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)_")
SPARE_NAME = re.compile(r"^spare_g(\d{3,})_([a-z0-9]+)_(\d+)$")
TIE_NET_NAME = re.compile(r"^spare_g(\d{3,})_tie_(\d+)$")
MASTER_FUNCTION = re.compile(r"^sg13g2_([a-z0-9]+?)(?:_\d+)?$")
TIE_LOW = "tielo"
USED_HEADER = ("instance", "cell", "output_net", "role")
SUPPLY_USES = ("POWER", "GROUND")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN = 4

NUMBER = r"(\d+(?:\.\d*)?)"
SETTINGS = {
    "spare_group_cells": r"\{([^{}]*)\}",
    "spare_groups": r"(\d+)",
    "spare_reach_max": NUMBER,
    "spare_share_pct": rf"\{{\s*{NUMBER}\s+{NUMBER}\s*\}}",
    "max_fanout": r"(\d+)",
}


class CheckError(Exception):
    pass


def shown(items, limit=SHOWN):
    items = list(items)
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def plain(name):
    return name.replace("\\", "")


# SETTINGS
# Each setting must stand once, on a line of its own, in exactly this form. The flow reads the same
# lines as Tcl, so a form that this check cannot read is an error, not a default.
def read_settings(paths):
    texts = {}
    for path in paths:
        try:
            texts[path] = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read the settings {path}: {error.strerror}")
    values = {}
    for name, pattern in SETTINGS.items():
        where = [(path, text) for path, text in texts.items() if re.search(rf"^[ \t]*set[ \t]+{name}\b", text, re.M)]
        if not where:
            raise CheckError(f"{' and '.join(paths)} have no line 'set {name} ...'")
        if len(where) > 1:
            raise CheckError(f"{name} is set in {len(where)} of the settings files")
        path, text = where[0]
        lines = re.findall(rf"^[ \t]*set[ \t]+{name}\b", text, re.M)
        found = re.findall(rf"^[ \t]*set[ \t]+{name}[ \t]+{pattern}[ \t]*(?:;[ \t]*#[^\n]*)?$", text, re.M)
        if len(lines) > 1:
            raise CheckError(f"{path} sets {name} {len(lines)} times")
        if len(found) != 1:
            raise CheckError(f"{path}: cannot read the line 'set {name} ...'")
        values[name] = found[0]

    fields = values["spare_group_cells"].split()
    if not fields or len(fields) % 2:
        raise CheckError("spare_group_cells is not a list of master and count pairs")
    group_cells = {}
    functions = {}
    for master, count in zip(fields[0::2], fields[1::2]):
        match = MASTER_FUNCTION.match(master)
        if not match or not count.isdigit() or int(count) == 0 or master in group_cells:
            raise CheckError(f"spare_group_cells: cannot read the pair '{master} {count}'")
        if match.group(1) in functions:
            raise CheckError(f"spare_group_cells: {functions[match.group(1)]} and {master} share the function "
                             f"{match.group(1)}")
        group_cells[master] = int(count)
        functions[match.group(1)] = master
    if TIE_LOW not in functions:
        raise CheckError(f"spare_group_cells has no {TIE_LOW} cell to hold the spare inputs")
    low, high = (float(value) for value in values["spare_share_pct"])
    if not low < high:
        raise CheckError(f"spare_share_pct {{{low} {high}}} is not a rising pair")
    return {"group_cells": group_cells, "functions": functions, "groups": int(values["spare_groups"]),
            "reach_max": float(values["spare_reach_max"]), "share": (low, high),
            "tie_fanout": int(values["max_fanout"])}


# LIBRARY
def read_lefs(paths):
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read the LEF {path}: {error.strerror}")
        name = macro = pin = None
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "MACRO" and len(fields) > 1:
                name = fields[1]
                macro = macros[name] = {"class": None, "size": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif key == "END" and len(fields) > 1 and fields[1] == name:
                name = macro = pin = None
            elif key == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif key == "PIN" and len(fields) > 1:
                pin = fields[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif key == "CLASS" and pin is None and len(fields) > 1:
                macro["class"] = fields[1]
            elif key == "SIZE" and len(fields) >= 4:
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif key == "DIRECTION" and pin and len(fields) > 1:
                macro["pins"][pin]["direction"] = fields[1]
            elif key == "USE" and pin and len(fields) > 1:
                macro["pins"][pin]["use"] = fields[1]
    if not macros:
        raise CheckError(f"no LEF macro in {', '.join(paths)}")
    return macros


# DEF
def def_section(text, name):
    header = re.compile(rf"\n{name} (\d+) ;[ \t]*\n")
    match = header.search(text)
    if not match or header.search(text, match.end()):
        raise CheckError(f"{'no' if not match else 'more than one'} {name} section in the DEF")
    end = text.find(f"\nEND {name}", match.end() - 1)
    if end < 0:
        raise CheckError(f"the DEF's {name} section has no end")
    statements = text[match.end():end].split(";")
    if statements[-1].strip():
        raise CheckError(f"cannot read the end of the DEF's {name} section: {statements[-1].strip()[:80]}")
    statements = [statement.strip() for statement in statements[:-1]]
    if len(statements) != int(match.group(1)):
        raise CheckError(f"the DEF's {name} section declares {match.group(1)} entries and holds {len(statements)}")
    return statements


COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED|COVER|FIRM)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)")


# Any other form of a component goes through the keywords one by one.
def read_component(statement, scale):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"cannot read the component '{statement[:100]}'")
    status, x, y, orient = None, None, None, None
    index = 3
    try:
        while index < len(tokens):
            if tokens[index] != "+":
                raise ValueError
            keyword = tokens[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER", "FIRM"):
                if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                    raise ValueError
                status, x, y, orient = keyword, int(tokens[index + 3]) / scale, int(tokens[index + 4]) / scale, \
                    tokens[index + 6]
                index += 7
            elif keyword == "UNPLACED":
                status = keyword
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                if index + 2 >= len(tokens) or tokens[index + 2] == "+":
                    raise ValueError
                index += 3
            elif keyword in ("HALO", "ROUTEHALO", "PROPERTY", "GENERATE"):
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise ValueError
    except (IndexError, ValueError):
        raise CheckError(f"cannot read the component '{statement[:100]}'")
    return tokens[1], (tokens[2], status, x, y, orient)


def read_components(text, scale):
    components = {}
    statements = def_section(text, "COMPONENTS")
    for statement in statements:
        match = COMPONENT.fullmatch(statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            name, component = read_component(statement, scale)
            components[name] = component
    if len(components) != len(statements):
        raise CheckError(f"{len(statements) - len(components)} component names stand twice in the DEF")
    return components


NET_HEAD = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(?:\+|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")


def read_nets(text):
    nets = {}
    for statement in def_section(text, "NETS"):
        match = NET_HEAD.match(statement)
        if not match:
            raise CheckError(f"cannot read the net '{statement[:100]}'")
        name = match.group(1)
        if name in nets:
            raise CheckError(f"net {plain(name)} stands twice in the DEF")
        nets[name] = CONNECTION.findall(match.group(2))
    return nets


def read_def(path, with_nets=True):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read the DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise CheckError(f"{path} has no distance units")
    components = read_components(text, float(units.group(1)))
    return components, read_nets(text) if with_nets else None


# USED SPARES
# The list that the ECO writes: a header line, then one tab-separated line for each spare it used.
def read_used(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read the used-spare list {path}: {getattr(error, 'strerror', None) or error}")
    entries = []
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if not header:
            if tuple(fields) != USED_HEADER:
                raise CheckError(f"{path} line {number}: the header must be {' tab '.join(USED_HEADER)}, not "
                                 f"'{line[:80]}'")
            header = True
            continue
        if len(fields) != len(USED_HEADER) or not all(fields):
            raise CheckError(f"{path} line {number}: cannot read '{line[:80]}' (four tab-separated fields, none empty)")
        entries.append((number, *fields))
    if not header:
        raise CheckError(f"{path} has no header line ({' tab '.join(USED_HEADER)})")
    return entries


# REACH
# Exact nearest distance by brute force in blocks of cells, which stays well under a second for some
# hundreds of spares of a function against 50,000 cells.
def nearest(numpy, points, targets):
    distance = numpy.empty(len(points), dtype=numpy.float32)
    which = numpy.empty(len(points), dtype=numpy.int64)
    points = points.astype(numpy.float32)
    targets = targets.astype(numpy.float32)
    block = max(1, 2_000_000 // len(targets))
    for start in range(0, len(points), block):
        part = points[start:start + block]
        manhattan = numpy.subtract.outer(part[:, 0], targets[:, 0])
        numpy.abs(manhattan, out=manhattan)
        across = numpy.subtract.outer(part[:, 1], targets[:, 1])
        numpy.abs(across, out=across)
        manhattan += across
        which[start:start + block] = manhattan.argmin(axis=1)
        distance[start:start + block] = manhattan[numpy.arange(len(part)), which[start:start + block]]
    return distance.astype(float), which


def centre(component, macros):
    master, _, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check(arguments, lines, failures):
    try:
        import numpy
    except ImportError:
        raise CheckError("NumPy is not installed")
    settings = read_settings(arguments.settings)
    entries = read_used(arguments.used) if arguments.used is not None else None
    if entries and not arguments.floorplan:
        raise CheckError("the used spares' sites need --floorplan, the floorplan DEF that placed the spares")
    lef_paths = arguments.lef
    if not lef_paths:
        lef_paths = []
        for variable, relative in DEFAULT_LEFS:
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set, and no --lef is given")
            lef_paths.append(os.path.join(os.environ[variable], relative))
    macros = read_lefs(lef_paths)
    components, nets = read_def(arguments.def_path)
    floorplan = read_def(arguments.floorplan, with_nets=False)[0] if arguments.floorplan else None

    group_cells = settings["group_cells"]
    functions = settings["functions"]
    for master in group_cells:
        if master not in macros or macros[master]["size"] is None:
            raise CheckError(f"no LEF macro with a size for the spare master {master}")
    missing = sorted({master for master, *_ in components.values()
                      if master not in macros or macros[master]["size"] is None})
    if missing:
        raise CheckError(f"no LEF macro with a size for {shown(missing)}")

    # CELLS BY KIND
    spares = {}
    design = []
    block_count = physical_count = 0
    misnamed = []
    wrong_function = []
    for name, component in components.items():
        master = component[0]
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                misnamed.append(plain(name))
                continue
            function = MASTER_FUNCTION.match(master)
            if not function or function.group(1) != match.group(2):
                wrong_function.append(f"{name} is a {master}")
            spares[name] = (match.group(1), master)
        elif macros[master]["class"] == "BLOCK":
            block_count += 1
        elif PHYSICAL_ONLY.match(master):
            physical_count += 1
        else:
            design.append(name)
    if not spares:
        raise CheckError(f"no spare cells in {arguments.def_path} (no component named spare_g<NNN>_<function>_<k>)")

    lines.append(f"DEF {arguments.def_path}")
    lines.append(f"components {len(components)}: {len(design)} design cells, {len(spares) + len(misnamed)} spares, "
                 f"{block_count} macros, {physical_count} fill and decap")
    lines.append(f"nets {len(nets)}")
    if entries is not None:
        lines.append(f"used-spare list {arguments.used}: {len(entries)} entries")
    lines.append("")
    used = {entry[1]: entry for entry in entries or [] if entry[1] in spares}

    # GROUPS
    expected = Counter(group_cells)
    groups = defaultdict(Counter)
    for group, master in spares.values():
        groups[group][master] += 1
    differ = []
    for group in sorted(groups):
        found = groups[group]
        if found != expected:
            parts = [f"{master} {found[master]} of {expected[master]}" for master in sorted(set(found) | set(expected))
                     if found[master] != expected[master]]
            differ.append(f"g{group}: {', '.join(parts)}")
    counts = Counter(master for _, master in spares.values())
    lines.append("GROUPS")
    lines.append(f"{len(groups)} groups found ({min(groups) if groups else '-'} to {max(groups) if groups else '-'}), "
                 f"{settings['groups']} expected")
    lines.append(f"{'function':<10} {'master':<18} {'per group':>9} {'found':>7} {'expected':>9}")
    for master, count in group_cells.items():
        function = MASTER_FUNCTION.match(master).group(1)
        lines.append(f"{function:<10} {master:<18} {count:>9} {counts[master]:>7} {count * settings['groups']:>9}")
    others = sorted(set(counts) - set(group_cells))
    for master in others:
        lines.append(f"{'other':<10} {master:<18} {0:>9} {counts[master]:>7} {0:>9}")
    lines.append(f"groups whose cells differ from spare_group_cells: {len(differ)}")
    for entry in differ[:8]:
        lines.append(f"  {entry}")
    lines.append("")
    if len(groups) != settings["groups"]:
        failures.append(f"{len(groups)} spare groups, spare_groups is {settings['groups']}")
    if differ:
        failures.append(f"groups unlike spare_group_cells: {len(differ)} ({shown(differ, 2)})")
    if misnamed:
        failures.append(f"spare names not of the form spare_g<NNN>_<function>_<k>: {len(misnamed)} ({shown(misnamed)})")
    if wrong_function:
        failures.append(f"spares named for another function: {len(wrong_function)} ({shown(wrong_function)})")

    # PLACEMENT
    status = Counter(components[name][1] or "none" for name in spares)
    unplaced = sorted(plain(name) for name in spares if components[name][1] in (None, "UNPLACED"))
    loose = sorted(plain(name) for name in spares if components[name][1] not in (None, "UNPLACED", "FIXED"))
    lines.append("PLACEMENT")
    lines.append("spares by status: " + ", ".join(f"{key} {value}" for key, value in sorted(status.items())))
    if loose:
        lines.append(f"spares placed but not FIXED: {shown(loose, 8)}")
    if floorplan is not None:
        moved = []
        for name in sorted(spares):
            master, _, x, y, orient = components[name]
            site = floorplan.get(name)
            if site is None:
                moved.append(f"{plain(name)} not in the floorplan")
            elif site[0] != master or site[2:] != (x, y, orient):
                moved.append(f"{plain(name)} {master} at ({x}, {y}) {orient}, in the floorplan {site[0]} at "
                             f"({site[2]}, {site[3]}) {site[4]}")
        lines.append(f"spares at their floorplan site and master ({arguments.floorplan}): {len(spares) - len(moved)} "
                     f"of {len(spares)}")
        if moved:
            failures.append(f"spares off their floorplan site or master: {len(moved)} ({shown(moved, 3)})")
    lines.append("")
    if unplaced:
        failures.append(f"spares unplaced: {len(unplaced)} ({shown(unplaced)})")

    # REACH
    design_unplaced = [plain(name) for name in design if components[name][1] in (None, "UNPLACED")]
    placed_design = [name for name in design if components[name][1] not in (None, "UNPLACED")]
    if design_unplaced:
        failures.append(f"design cells unplaced, their reach unmeasured: {len(design_unplaced)} "
                        f"({shown(design_unplaced)})")
    if not placed_design:
        raise CheckError("no placed design cell to measure the reach from")
    points = numpy.array([centre(components[name], macros) for name in placed_design])
    limit = settings["reach_max"]
    lines.append("REACH")
    if entries is None:
        lines.append(f"Manhattan distance between centres from each of {len(placed_design)} placed design cells to "
                     f"the nearest spare of each function, in um (limit {limit})")
        lines.append(f"{'function':<10} {'spares':>6} {'largest':>8} {'99th pct':>8}  farthest cell, nearest spare")
    else:
        lines.append(f"Manhattan distance between centres from each of {len(placed_design)} placed design cells to "
                     f"the nearest unused spare of each function, in um (limit {limit}), and the largest over every "
                     f"spare as built")
        lines.append(f"{'function':<10} {'unused':>6} {'largest':>8} {'99th pct':>8} {'built':>8}  farthest cell, "
                     f"nearest unused spare")
    worst = (0.0, "none")
    left_worst = (0.0, "none")
    far = []
    spent = []
    for master in group_cells:
        function = MASTER_FUNCTION.match(master).group(1)
        placed_all = [name for name, (_, spare_master) in spares.items()
                      if spare_master == master and components[name][1] not in (None, "UNPLACED")]
        placed_spares = [name for name in placed_all if name not in used]
        taken = sorted(set(placed_all) - set(placed_spares))
        if not placed_spares:
            lines.append(f"{function:<10} {0:>6} {'-':>8} {'-':>8}  no {'unused ' if taken else ''}placed spare")
            failures.append(f"no {'unused ' if taken else ''}placed spare {master}")
            continue
        targets = numpy.array([centre(components[name], macros) for name in placed_spares])
        distance, which = nearest(numpy, points, targets)
        index = int(distance.argmax())
        largest = float(distance[index])
        percentile = float(numpy.percentile(distance, 99))
        cell = placed_design[index]
        built = largest
        if taken:
            targets = numpy.array([centre(components[name], macros) for name in placed_all])
            built = float(nearest(numpy, points, targets)[0].max())
        row = f"{function:<10} {len(placed_spares):>6} {largest:>8.1f} {percentile:>8.1f}"
        if entries is not None:
            row += f" {built:>8.1f}"
        lines.append(f"{row}  {plain(cell)} at ({points[index][0]:.1f}, {points[index][1]:.1f}), "
                     f"{placed_spares[which[index]]}")
        if built > worst[0]:
            worst = (built, function)
        if largest > left_worst[0]:
            left_worst = (largest, function)
        if largest > limit and built <= limit:
            spent.append(f"{function} {largest:.1f} um at {plain(cell)} once {shown(taken, 2)} is used "
                         f"({built:.1f} um with every spare)")
        elif built > limit:
            far.append(f"{function} {largest:.1f} um at {plain(cell)}")
    lines.append("")
    if far:
        failures.append(f"reach over {limit} um: {shown(far, 3)}")
    # The limit is the floorplan's rule for the groups as built, and stays judged on them. A used spare of
    # a function that a group holds once leaves its neighbourhood farther from the next one: that reach is
    # reported for the next change, not failed.
    if spent:
        lines.append(f"Reach left for the next change beyond the floorplan's {limit} um: " + "; ".join(spent))
        lines.append("")

    # TIES AND OUTPUTS
    # A spare pin must stand on one net at most. Tie nets are those on which a spare tie-low output
    # sits; every other pin on them must be a spare input of the same group.
    pin_net = {}
    doubled = []
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in spares:
                if (inst, pin) in pin_net:
                    doubled.append(f"{inst}/{pin}")
                pin_net[(inst, pin)] = net
    unknown_pins = [f"{inst}/{pin}" for inst, pin in pin_net if pin not in macros[spares[inst][1]]["pins"]]
    tie_low = functions[TIE_LOW]

    def pin_kind(inst, pin):
        if inst not in spares:
            return None
        entry = macros[spares[inst][1]]["pins"].get(pin)
        if entry is None or entry["use"] in SUPPLY_USES:
            return None
        return entry["direction"]

    tie_nets = defaultdict(list)
    for (inst, pin), net in pin_net.items():
        if spares[inst][1] == tie_low and pin_kind(inst, pin) == "OUTPUT" and inst not in used:
            tie_nets[net].append(inst)

    # An unlisted spare with an input on a design net is in use without an entry in the list. Its pins
    # are reported there alone.
    unlisted = {}
    if entries is not None:
        for inst in sorted(set(spares) - set(used)):
            joined_inputs = [f"{pin} on {plain(pin_net[(inst, pin)])}"
                             for pin, entry in macros[spares[inst][1]]["pins"].items()
                             if entry["use"] not in SUPPLY_USES and entry["direction"] == "INPUT"
                             and pin_net.get((inst, pin)) not in (None, *tie_nets)]
            if joined_inputs:
                unlisted[inst] = f"{inst} ({', '.join(joined_inputs)})"

    open_inputs = []
    unheld = []
    joined = []
    input_count = output_count = open_outputs = 0
    for inst in sorted(spares):
        if inst in used or inst in unlisted:
            continue
        master = spares[inst][1]
        for pin, entry in macros[master]["pins"].items():
            if entry["use"] in SUPPLY_USES:
                continue
            net = pin_net.get((inst, pin))
            if entry["direction"] == "INPUT":
                input_count += 1
                if net is None:
                    open_inputs.append(f"{inst}/{pin}")
                elif net not in tie_nets:
                    unheld.append(f"{inst}/{pin} on {plain(net)}")
            elif entry["direction"] == "OUTPUT":
                output_count += 1
                if master == tie_low and (net is None or net in tie_nets):
                    continue
                if net is None or nets[net] == [(inst, pin)]:
                    open_outputs += 1
                else:
                    joined.append(f"{inst}/{pin} on {plain(net)} with {len(nets[net]) - 1} other pins")
            else:
                unheld.append(f"{inst}/{pin} of direction {entry['direction']}")

    strays = []
    wide = []
    misnamed_nets = []
    crossing = []
    fanouts = []
    for net, drivers in sorted(tie_nets.items()):
        loads = [(inst, pin) for inst, pin in nets[net] if not (inst in drivers and pin_kind(inst, pin) == "OUTPUT")]
        others = [f"{plain(inst)}/{pin}" if inst != "PIN" else f"port {plain(pin)}" for inst, pin in loads
                  if pin_kind(inst, pin) != "INPUT"]
        if len(drivers) > 1:
            others += [f"{inst} (a second tie-low output)" for inst in drivers[1:]]
        if others:
            strays.append(f"{plain(net)} reaches {shown(others, 3)}")
        fanouts.append(len(loads))
        if len(loads) > settings["tie_fanout"]:
            wide.append(f"{plain(net)} {len(loads)}")
        name = TIE_NET_NAME.match(net)
        group = spares[drivers[0]][0]
        if not name:
            misnamed_nets.append(plain(net))
        elif name.group(1) != group:
            crossing.append(f"{plain(net)} driven from g{group}")
        away = sorted({plain(inst) for inst, _ in loads if inst in spares and spares[inst][0] != group})
        if away:
            crossing.append(f"{plain(net)} of g{group} reaches {shown(away, 2)}")
    named_only = sorted(plain(net) for net in nets if TIE_NET_NAME.match(net) and net not in tie_nets)

    held = input_count - len(open_inputs) - len(unheld)
    kind = "spare" if entries is None else "unused spare"
    lines.append("TIES AND OUTPUTS")
    if entries is not None:
        lines.append(f"{len(used)} used spares and {len(unlisted)} used but not listed are left out of the figures "
                     f"below")
    lines.append(f"{kind} inputs {input_count}: {held} held low by {len(tie_nets)} tie nets, {len(open_inputs)} open, "
                 f"{len(unheld)} on other nets")
    lines.append(f"tie net fanout {min(fanouts) if fanouts else 0} to {max(fanouts) if fanouts else 0} "
                 f"(limit {settings['tie_fanout']})")
    lines.append(f"{kind} outputs {output_count}: {len(tie_nets)} tie-low outputs holding inputs, {open_outputs} open "
                 f"or alone on their net, {len(joined)} joined to other pins")
    lines.append("")
    if unlisted:
        failures.append(f"spares in use but not in the used-spare list: {len(unlisted)} "
                        f"({shown(unlisted.values(), 3)})")
    for label, items in (("spare pins on two nets", doubled), ("spare pins not in the LEF", unknown_pins),
                         ("spare inputs open", open_inputs), ("spare inputs not held by a spare tie-low cell", unheld),
                         ("tie nets reaching other than spare inputs", strays),
                         ("tie nets over the fanout limit", wide), ("tie nets not named spare_g<NNN>_tie_<k>",
                                                                    misnamed_nets),
                         ("tie nets crossing groups", crossing), ("nets named as tie nets without a spare tie-low",
                                                                  named_only),
                         ("spare outputs joined to other pins", joined)):
        if items:
            failures.append(f"{label}: {len(items)} ({shown(items, 3)})")

    # USED SPARES
    if entries is not None:
        net_names = {plain(net): net for net in nets}
        listed = Counter(entry[1] for entry in entries)
        faults = [f"{name} listed {count} times" for name, count in sorted(listed.items()) if count > 1]
        lines.append("USED SPARES")
        lines.append(f"{'function':<10} {'master':<18} {'used':>5} {'unused':>7}")
        used_counts = Counter(spares[name][1] for name in used)
        for master in list(group_cells) + sorted(set(counts) - set(group_cells)):
            function = MASTER_FUNCTION.match(master).group(1) if master in group_cells else "other"
            unused_count = counts[master] - used_counts[master]
            lines.append(f"{function:<10} {master:<18} {used_counts[master]:>5} {unused_count:>7}")
        lines.append("")
        if entries:
            lines.append(f"{'line':>4}  {'instance':<24} {'cell':<18} {'output net':<24} faults, role")
        else:
            lines.append("no spare listed")
        for number, name, cell, output_net, role in entries:
            problems = []
            component = components.get(name)
            if not SPARE_NAME.match(name):
                problems.append("not a spare name")
            elif component is None:
                problems.append("not in the DEF")
            if name in spares:
                master, placement_status = component[:2]
                if master != cell:
                    problems.append(f"is a {master}, listed as {cell}")
                if placement_status != "FIXED":
                    problems.append(f"{placement_status or 'no placement'}, not FIXED")
                signal_pins = {pin: entry["direction"] for pin, entry in macros[master]["pins"].items()
                               if entry["use"] not in SUPPLY_USES}
                outputs = [pin for pin, direction in signal_pins.items() if direction == "OUTPUT"]
                for pin, direction in signal_pins.items():
                    net = pin_net.get((name, pin))
                    if direction != "INPUT":
                        continue
                    if net is None:
                        problems.append(f"{pin} open")
                    elif net in tie_nets or TIE_NET_NAME.match(net):
                        problems.append(f"{pin} still on the tie net {plain(net)}")
                net = net_names.get(output_net, output_net if output_net in nets else None)
                if len(outputs) != 1:
                    problems.append(f"{len(outputs)} outputs in the LEF")
                elif net is None:
                    problems.append(f"no net {output_net} in the DEF")
                elif pin_net.get((name, outputs[0])) != net:
                    found = pin_net.get((name, outputs[0]))
                    problems.append(f"{outputs[0]} on {plain(found) if found else 'no net'}, not on {output_net}")
                else:
                    loads = drivers = 0
                    for inst, pin in nets[net]:
                        if (inst, pin) == (name, outputs[0]):
                            continue
                        if inst == "PIN":
                            loads += 1
                            continue
                        direction = macros[components[inst][0]]["pins"].get(pin, {}).get("direction") \
                            if inst in components else None
                        if direction in ("INPUT", "INOUT"):
                            loads += 1
                        elif direction == "OUTPUT":
                            drivers += 1
                    if not loads:
                        problems.append(f"no load on {output_net}")
                    if drivers:
                        problems.append(f"{drivers} other drivers on {output_net}")
            if problems:
                faults.append(f"{name} ({', '.join(problems)})")
            lines.append(f"{number:>4}  {name:<24} {cell:<18} {output_net:<24} "
                         f"{'; '.join(problems) + '; ' if problems else ''}{role}")
        lines.append("")
        if faults:
            failures.append(f"used-spare list entries at fault: {len(faults)} ({shown(faults, 3)})")

    # AREA
    def area(master):
        width, height = macros[master]["size"]
        return width * height

    spare_area = sum(area(master) for _, master in spares.values())
    cell_area = spare_area + sum(area(components[name][0]) for name in design)
    share = 100.0 * spare_area / cell_area
    low, high = settings["share"]
    lines.append("AREA")
    lines.append(f"spares {spare_area:.1f} um2 of {cell_area:.1f} um2 of standard cells (fill and decap excluded), "
                 f"{share:.2f}% (window {low} to {high}%)")
    lines.append("")
    if not low <= share <= high:
        failures.append(f"spare share {share:.2f}% of the standard-cell area outside {low} to {high}%")

    placement = ", ".join(f"{key} {value}" for key, value in sorted(status.items()))
    if entries is not None:
        placement += f"; {len(used)} used ({arguments.used})"
    left = (f"; largest reach of the unused spares {left_worst[0]:.1f} um ({left_worst[1]})"
            if entries is not None else "")
    return (f"{len(groups)} groups (spare_groups {settings['groups']}), {len(spares)} spares; largest reach "
            f"{worst[0]:.1f} um ({worst[1]}, limit {limit}, groups as built){left}; {held} of {input_count} {kind} inputs held low by "
            f"{len(tie_nets)} tie nets; {open_outputs + len(tie_nets)} of {output_count} outputs open or tying; "
            f"share {share:.2f}% ({low} to {high}); placement {placement}; {arguments.def_path}")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups of a routed DEF: make-up, reach, tie nets, "
                                                 "open outputs, area share and placement.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files as the flow reads them, the shared settings and the level's; each "
                             "setting must stand in exactly one")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with cell sizes and pins; given once or more, it replaces the platform's cell "
                             "LEF and the SRAM's")
    parser.add_argument("--used", help="the ECO's list of used spares (instance, cell, output_net, role); "
                                       "reach and ties are then judged on the unused spares")
    parser.add_argument("--floorplan", help="DEF that placed the spares; every spare must keep its site, master and "
                                            "orientation. Needed with a list that names a spare")
    parser.add_argument("--report", help="file to write the report to as well")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        summary = check(arguments, lines, failures)
    except (CheckError, OSError, MemoryError) as error:
        lines.append(f"FAIL check_spares: {error}")
    except Exception as error:
        lines.append(f"FAIL check_spares: stopped on {type(error).__name__}: {error}")
    else:
        if failures:
            lines.append(f"FAIL check_spares: {'; '.join(failures)}; {summary}")
        else:
            lines.append(f"PASS check_spares: {summary}")

    print("\n".join(lines))
    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL check_spares: cannot write the report {arguments.report}: {error.strerror}")
            return 1
    return 0 if lines[-1].startswith("PASS ") else 1


if __name__ == "__main__":
    sys.exit(main())
