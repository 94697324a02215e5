#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, deque

LEFS = [
    ("FLOW_HOME", "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
    ("PDK_ROOT", "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]


class CheckError(Exception):
    pass


# SETTINGS
def read_settings(path):
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^[ \t]*set[ \t]+(\w+)[ \t]+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        position = match.end()
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            else:
                raise CheckError(f"unbalanced braces in the setting {name}")
            settings[name] = text[position + 1:end]
            position = end + 1
        else:
            value = re.match(r"[^\n;]*", text[position:]).group(0).strip()
            settings[name] = value
    return settings


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise CheckError(f"setting {name} is missing or not a number")


def words(settings, name):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    return settings[name].split()


def expand_ports(names):
    ports = []
    for name in names:
        match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if last >= first else -1
            ports += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            ports.append(name)
    return ports


# LIBRARY
def read_lefs():
    sizes = {}
    directions = defaultdict(dict)
    for variable, relative in LEFS:
        if not os.environ.get(variable):
            raise CheckError(f"{variable} is not set")
        path = os.path.join(os.environ[variable], relative)
        if not os.path.exists(path):
            raise CheckError(f"no LEF at {path}")
        macro = pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro:
                pin = fields[1]
            elif fields[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = fields[1]
    return sizes, directions


# DEF
def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise CheckError(f"no {section} section in the DEF")
    body = match.group(1)
    return [part.strip() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"no DEF at {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not units or not die:
        raise CheckError("the DEF has no units or die area")
    scale = float(units.group(1))
    outline = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            raise CheckError(f"unread component: {statement[:80]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if placed:
            components[plain(name)] = (master, int(placed.group(2)) / scale, int(placed.group(3)) / scale,
                                       placed.group(4))
        else:
            components[plain(name)] = (master, None, None, None)

    pins = {}
    for statement in def_statements(text, "PINS"):
        name = plain(statement.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        shapes = []
        for port in re.split(r"\+\s+PORT", statement)[1:] or [statement]:
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not layer or not place:
                continue
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            px, py = int(place.group(1)), int(place.group(2))
            if place.group(3) not in ("N", "S", "FN", "FS"):
                raise CheckError(f"pin {name} is turned ({place.group(3)}), which this check does not read")
            shapes.append((layer.group(1), (px + min(x0, x1)) / scale, (py + min(y0, y1)) / scale,
                           (px + max(x0, x1)) / scale, (py + max(y0, y1)) / scale))
        if not shapes:
            raise CheckError(f"pin {name} has no placed shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)

    nets = {}
    routed_layers = defaultdict(set)
    for statement in def_statements(text, "NETS"):
        name = plain(statement.split()[1])
        connections = [(plain(inst), plain(pin))
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[name] = connections
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            routed_layers[layer].add(name)

    special = []
    for statement in def_statements(text, "SPECIALNETS"):
        for segment in re.split(r"\+\s+ROUTED|\bNEW\b", statement)[1:]:
            layer = segment.split()[0]
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", segment):
                last_x, last_y = points[-1] if points else (None, None)
                points.append((last_x if x == "*" else int(x) / scale, last_y if y == "*" else int(y) / scale))
            special.append((layer, points))
    return outline, components, pins, nets, routed_layers, special


# CHECKS
class Checker:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, message):
        (self.passes if condition else self.failures).append(message)


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def placed_box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(check, settings, outline):
    width, height = number(settings, "die_width"), number(settings, "die_height")
    notch_width, notch_height = number(settings, "notch_width"), number(settings, "notch_height")
    # On the DEF's grid of 1 nm, so that a pin whose edge lies on the notch's edge is not taken as inside it
    # by a rounding error of the subtraction (417.48 came out as 417.47999999999996).
    notch_x, notch_y = round(width - notch_width, 3), round(height - notch_height, 3)
    expected = {(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)}
    found = {(round(x, 3), round(y, 3)) for x, y in outline}
    check.expect(found == {(round(x, 3), round(y, 3)) for x, y in expected},
                 f"die outline is the L of the settings ({width} x {height}, notch {notch_width} x {notch_height})")
    check.expect(abs(notch_width / width - 1 / 3) < 0.005 and abs(notch_height / height - 0.4) < 0.005,
                 "notch is a third of the width and 40% of the height")
    check.expect(width * height < number(settings, "die_area_max_um2"),
                 f"bounding box {width * height / 1e6:.3f} mm2 under the limit")
    return (notch_x, notch_y, width, height)


def check_utilization(check, settings, record_path, components, sizes):
    record = {}
    if not os.path.exists(record_path):
        raise CheckError(f"no floorplan record at {record_path}")
    for line in open(record_path):
        fields = line.split()
        if len(fields) == 2:
            record[fields[0]] = float(fields[1])
    for key in ("utilization_pct", "l_core_area_um2"):
        if key not in record:
            raise CheckError(f"the floorplan record has no {key}")
    target = number(settings, "target_utilization")
    tolerance = number(settings, "utilization_tolerance")
    utilization = record["utilization_pct"]
    check.expect(abs(utilization - target) <= tolerance,
                 f"synthesized utilization of the L {utilization:.1f}% within {target} +- {tolerance}")

    width, height = number(settings, "die_width"), number(settings, "die_height")
    margin_x, margin_y = number(settings, "core_margin_x"), number(settings, "core_margin_y")
    notch_area = number(settings, "notch_width") * number(settings, "notch_height")
    l_area = (width - 2 * margin_x) * (height - 2 * margin_y) - notch_area
    check.expect(abs(l_area - record["l_core_area_um2"]) < 1.0, f"L core area {l_area:.0f} um2 as the flow counted it")
    area = 0.0
    for master, *_ in components.values():
        if master not in sizes:
            raise CheckError(f"no LEF size for {master}")
        if re.match(r"sg13g2_(fill|decap)", master):
            continue
        area += sizes[master][0] * sizes[master][1]
    placed = 100.0 * area / l_area
    limit = number(settings, "placed_utilization_max")
    check.expect(placed <= limit, f"placed utilization of the L {placed:.1f}% at most {limit}%")


def check_notch(check, notch, components, pins, nets, special, sizes):
    unplaced = [name for name, component in components.items() if component[1] is None]
    check.expect(not unplaced, f"every component placed ({len(unplaced)} unplaced)")
    inside = [name for name, component in components.items()
              if component[1] is not None and overlaps(placed_box(component, sizes), notch)]
    check.expect(not inside, f"no cell in the notch ({', '.join(inside[:3]) or 'none'})")
    pins_inside = [name for name, (use, shapes) in pins.items() if any(overlaps(shape[1:], notch) for shape in shapes)]
    check.expect(not pins_inside, f"no pin in the notch ({', '.join(pins_inside[:3]) or 'none'})")
    grid_inside = 0
    for layer, points in special:
        if len(points) == 1:
            x, y = points[0]
            grid_inside += notch[0] < x < notch[2] and notch[1] < y < notch[3]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            grid_inside += box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]
    check.expect(grid_inside == 0, f"no power grid in the notch ({grid_inside} shapes)")


def check_pins(check, settings, notch, pins):
    notch_x, notch_y, width, _ = notch
    vertical_layer = settings.get("vertical_pin_layer", "")
    horizontal_layer = settings.get("horizontal_pin_layer", "")
    chains = int(number(settings, "scan_chain_count"))
    scan_ports = [f"{settings['scan_in_port']}[{index}]" for index in range(chains)]
    scan_ports += [f"{settings['scan_out_port']}[{index}]" for index in range(chains)]
    edges = {}
    for port in expand_ports(words(settings, "west_pins")):
        edges[port] = "west"
    for port in expand_ports(words(settings, "notch_pins")):
        edges[port] = "notch"
    for port in expand_ports(words(settings, "south_pins") + words(settings, "south_scan_pins")) + scan_ports:
        edges[port] = "south"

    signal_pins = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    check.expect(signal_pins == set(edges), "every signal port has an edge in the settings, and no other port exists"
                 + (f" (differ: {sorted(signal_pins ^ set(edges))[:4]})" if signal_pins != set(edges) else ""))
    misplaced = []
    for port, edge in edges.items():
        if port not in pins:
            continue
        for layer, x0, y0, x1, y1 in pins[port][1]:
            if edge == "west":
                good = x0 == 0.0 and layer == horizontal_layer
            elif edge == "south":
                good = y0 == 0.0 and layer == vertical_layer and not (notch_x < x0 and y1 > notch_y)
            else:
                good = abs(y1 - notch_y) < 1e-6 and notch_x <= x0 and x1 <= width and layer == vertical_layer
            if not good:
                misplaced.append(port)
    check.expect(not misplaced, f"signal pins on their edges, on {vertical_layer} or {horizontal_layer}"
                 + (f" (off: {', '.join(misplaced[:4])})" if misplaced else ""))
    supply = [name for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")]
    check.expect(bool(supply) and all(shape[0] == "TopMetal1" for name in supply for shape in pins[name][1]),
                 "supply pins on TopMetal1 only")


def check_layers(check, routed_layers, special):
    above = sorted(layer for layer in routed_layers if layer not in SIGNAL_LAYERS and not layer.startswith("Via"))
    check.expect(not above, f"no signal wire above Metal5 ({', '.join(above) or 'none'})")
    supply_layers = {layer for layer, _ in special if not layer.lower().startswith("via")}
    odd = sorted(supply_layers - set(SUPPLY_LAYERS))
    check.expect(not odd, f"grid on Metal1 to TopMetal1 only ({', '.join(odd) or 'none'} else)")


def check_macros(check, settings, components):
    master = settings.get("sram_master")
    macros = {name: component for name, component in components.items() if component[0] == master}
    expected = 2 * len(words(settings, "bank_rows")) + 2
    check.expect(len(macros) == expected, f"{expected} {master} macros ({len(macros)} found)")
    turned = [f"{name} {component[3]}" for name, component in macros.items() if component[3] not in ("N", "FS")]
    check.expect(not turned, f"macros unrotated (R0) or mirrored (MX) only ({'; '.join(turned) or 'all'})")


def read_chains(path):
    if not os.path.exists(path):
        raise CheckError(f"no scan chain map at {path}")
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 6:
                raise CheckError(f"unread chain line: {line.strip()}")
            chains.append({"index": int(fields[1]), "in": fields[2], "out": fields[3], "domain": fields[4],
                           "length": int(fields[5]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(fields[0])
        else:
            raise CheckError(f"flop before the first chain line: {line.strip()}")
    return chains


def check_chains(check, settings, chains, components, nets, directions):
    count = int(number(settings, "scan_chain_count"))
    scan_masters = set(words(settings, "scan_map")[1::2])
    first_stage = re.compile(settings["sync_first_stage_pattern"])
    roots = dict(zip(words(settings, "clock_roots")[1::2], words(settings, "clock_roots")[0::2]))

    check.expect(sorted(chain["index"] for chain in chains) == list(range(count)), f"{count} chains, numbered 0 to {count - 1}")
    listed = [flop for chain in chains for flop in chain["flops"]]
    # Spare flops are the one kind left off the chains.
    spare_prefix = settings["spare_prefix"]
    scan_flops = {name for name, component in components.items()
                  if component[0] in scan_masters and not name.startswith(spare_prefix)}
    spare_flops = {name for name, component in components.items()
                   if component[0] in scan_masters and name.startswith(spare_prefix)}
    check.expect(len(listed) == len(set(listed)) and set(listed) == scan_flops,
                 f"every scan flop in exactly one chain ({len(scan_flops)} flops, {len(listed)} listed, "
                 f"{len(spare_flops)} spare flops off the chains)")

    pin_net = {}
    loads = defaultdict(list)
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            master = "PIN" if inst == "PIN" else components.get(inst, (None,))[0]
            direction = "INPUT" if inst == "PIN" else directions.get(master, {}).get(pin)
            if inst == "PIN":
                loads[net].append((inst, pin))
            elif direction == "OUTPUT":
                driver[net] = (inst, pin)
            elif direction is not None:
                loads[net].append((inst, pin))

    # Nets that carry test_mode in true polarity, through buffers and pairs of inverters
    test_mode_nets = set()
    seen = set()
    queue = deque([(pin_net.get(("PIN", settings["test_mode_port"])), 0)])
    while queue:
        net, inverted = queue.popleft()
        if net is None or (net, inverted) in seen:
            continue
        seen.add((net, inverted))
        if not inverted:
            test_mode_nets.add(net)
        for inst, pin in loads[net]:
            master = components[inst][0] if inst != "PIN" else ""
            if re.match(r"sg13g2_buf_\d+$", master) and pin == "A":
                queue.append((pin_net.get((inst, "X")), inverted))
            elif re.match(r"sg13g2_inv_\d+$", master) and pin == "A":
                queue.append((pin_net.get((inst, "Y")), 1 - inverted))

    # Repair may put buffers or pairs of inverters into a chain, never logic. The only gate allowed is
    # the AND with test_mode in front of each scan output.
    def reaches(net, target):
        seen = set()
        queue = deque([(net, 0)])
        while queue:
            current, inverted = queue.popleft()
            if (current, inverted) in seen or current is None:
                continue
            seen.add((current, inverted))
            for inst, pin in loads[current]:
                if (inst, pin) == target and not inverted:
                    return True
                master = components[inst][0] if inst != "PIN" else ""
                if re.match(r"sg13g2_buf_\d+$", master) and pin == "A":
                    queue.append((pin_net.get((inst, "X")), inverted))
                elif re.match(r"sg13g2_inv_\d+$", master) and pin == "A":
                    queue.append((pin_net.get((inst, "Y")), 1 - inverted))
                elif master == settings["scan_out_gate"] and pin == "A" and target[0] == "PIN" \
                        and pin_net.get((inst, "B")) in test_mode_nets:
                    queue.append((pin_net.get((inst, "X")), inverted))
        return False

    def domain(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(32):
            if net not in driver:
                return None
            inst, _pin = driver[net]
            if inst in roots:
                return roots[inst]
            master = components[inst][0]
            clock_input = "CLK" if "slgcp" in master or "lgcp" in master else "A"
            net = pin_net.get((inst, clock_input))
        return None

    broken = []
    wrong_end = []
    mixed = []
    for chain in chains:
        flops = chain["flops"]
        if chain["in"] != f"{settings['scan_in_port']}[{chain['index']}]" or \
                chain["out"] != f"{settings['scan_out_port']}[{chain['index']}]" or len(flops) != chain["length"] or not flops:
            broken.append(f"chain {chain['index']} header")
            continue
        if not reaches(pin_net.get(("PIN", chain["in"])), (flops[0], "SCD")):
            broken.append(f"{chain['in']} to {flops[0]}")
        for previous, flop in zip(flops, flops[1:]):
            if not reaches(pin_net.get((previous, "Q")), (flop, "SCD")):
                broken.append(f"{previous} to {flop}")
        if not reaches(pin_net.get((flops[-1], "Q")), ("PIN", chain["out"])):
            broken.append(f"{flops[-1]} to {chain['out']}")
        if first_stage.search(flops[-1]):
            wrong_end.append(flops[-1])
        domains = {domain(flop) for flop in flops}
        if domains != {chain["domain"]}:
            mixed.append(f"chain {chain['index']}: {sorted(str(name) for name in domains)}")
    # The scan enable reaches every scan flop through a tree of buffers and inverters, and no net of
    # the tree drives more loads than the library allows.
    fanout_limit = int(number(settings, "max_fanout"))
    reached = {}
    wide = []
    queue = deque([(pin_net.get(("PIN", settings["scan_enable_port"])), 0)])
    while queue:
        net, inverted = queue.popleft()
        if net is None:
            continue
        if len(loads[net]) > fanout_limit:
            wide.append(net)
        for inst, pin in loads[net]:
            master = components[inst][0] if inst != "PIN" else ""
            if re.match(r"sg13g2_buf_\d+$", master) and pin == "A":
                queue.append((pin_net.get((inst, "X")), inverted))
            elif re.match(r"sg13g2_inv_\d+$", master) and pin == "A":
                queue.append((pin_net.get((inst, "Y")), 1 - inverted))
            elif pin == "SCE":
                reached[inst] = inverted
    missing = [flop for flop in scan_flops if reached.get(flop) != 0]
    check.expect(not missing, f"scan_en reaches every scan flop's SCE in true polarity ({len(missing)} not)")
    check.expect(not wide, f"scan_en tree within the fanout limit of {fanout_limit} ({', '.join(wide[:3]) or 'all'})")

    check.expect(not broken, f"each chain runs from scan_in through its flops to scan_out ({'; '.join(broken[:3]) or 'all'})")
    check.expect(not wrong_end, f"no chain ends on a synchronizer's first stage ({', '.join(wrong_end) or 'none'})")
    check.expect(not mixed, f"each chain stays in its clock domain ({'; '.join(mixed[:3]) or 'all'})")


def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan and scan settings.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan record written by the floorplan stage")
    parser.add_argument("--chains", required=True, help="scan chain map written by the stitch stage")
    parser.add_argument("--settings", action="append",
                        help="settings files in the order the flow reads them, a later one overriding (default: the "
                             "shared settings, then the four-lane level's)")
    arguments = parser.parse_args()

    check = Checker()
    try:
        settings = {}
        for path in arguments.settings or ["flow/settings.tcl", "flow/levels/wsc_top.tcl"]:
            settings.update(read_settings(path))
        sizes, directions = read_lefs()
        outline, components, pins, nets, routed_layers, special = read_def(arguments.def_path)
        notch = check_outline(check, settings, outline)
        check_utilization(check, settings, arguments.floorplan, components, sizes)
        check_notch(check, notch, components, pins, nets, special, sizes)
        check_pins(check, settings, notch, pins)
        check_layers(check, routed_layers, special)
        check_macros(check, settings, components)
        check_chains(check, settings, read_chains(arguments.chains), components, nets, directions)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        return 2

    for message in check.passes:
        print(f"pass  {message}")
    for message in check.failures:
        print(f"FAIL  {message}")
    print(f"{len(check.failures)} of {len(check.passes) + len(check.failures)} checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
