#!/usr/bin/env python3
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
COUNT_LINE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def read_cell_areas(path):
    areas = {}
    with open(path) as handle:
        for line in handle:
            match = COUNT_LINE.match(line)
            if match:
                count, area, cell = int(match[1]), float(match[2]), match[3]
                areas[cell] = area / count
    if not areas:
        sys.exit(f"{path}: no cell lines found")
    return areas


def read_output_pins(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match[1]
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match[1]
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name = match[1], match[2].lstrip("\\")
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        end = text.index(");", match.end())
        pins = {pin: net for pin, net in CONNECTION.findall(text[match.end():end])}
        instances.append((cell, name, pins))
    return instances


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top level)"


def main():
    parser = argparse.ArgumentParser(description="Cells and area of a flat netlist, in total and by unit.")
    parser.add_argument("counts", help="flat cell usage report of the synthesis run")
    parser.add_argument("netlist", help="flat netlist")
    parser.add_argument("liberty", nargs="+", help="Liberty files of every cell in the netlist")
    args = parser.parse_args()

    areas = read_cell_areas(args.counts)
    outputs = read_output_pins(args.liberty)
    instances = read_netlist(args.netlist)

    # Registers, macros and instantiated cells carry their unit in their names. Logic cells are given
    # the unit that most of their readers belong to, working back from the registers.
    named = {index for index, (cell, name, pins) in enumerate(instances) if not name.startswith("_")}
    readers = collections.defaultdict(list)
    drives = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in outputs[cell]:
                drives.setdefault(index, []).append(net)
            else:
                readers[net].append(index)
    unit = {index: unit_of(instances[index][1]) for index in named}

    def resolve(index, trail):
        if index in unit:
            return unit[index]
        if index in trail:
            return None
        trail.add(index)
        votes = collections.Counter()
        for net in drives.get(index, []):
            for reader in readers[net]:
                found = resolve(reader, trail)
                if found:
                    votes[found] += 1
        unit[index] = votes.most_common(1)[0][0] if votes else "(top level)"
        return unit[index]

    sys.setrecursionlimit(1000000)
    for index in range(len(instances)):
        resolve(index, set())

    def is_macro(cell):
        return not cell.startswith("sg13g2_")

    def is_logic(cell):
        return not (is_macro(cell) or re.match(r"sg13g2_(buf_\d+|tiehi|tielo)$", cell))

    def is_register(cell):
        return re.match(r"sg13g2_(s?df\w*|dl[hl]\w*)$", cell) is not None

    rows = collections.defaultdict(lambda: collections.Counter())
    total = collections.Counter()
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in areas:
            sys.exit(f"{args.netlist}: {cell} is missing from {args.counts}")
        for counter in (rows[unit[index]], total):
            counter["cells"] += 1
            counter["logic"] += is_logic(cell)
            counter["registers"] += is_register(cell)
            counter["macros"] += is_macro(cell)
            counter["cell_area"] += 0 if is_macro(cell) else areas[cell]
            counter["macro_area"] += areas[cell] if is_macro(cell) else 0

    print(f"cells {total['cells']}")
    print(f"logic_cells {total['logic']}   (buffers and ties aside)")
    print(f"registers {total['registers']}")
    print(f"macros {total['macros']}")
    print(f"cell_area_um2 {total['cell_area']:.0f}")
    print(f"macro_area_um2 {total['macro_area']:.0f}")
    print()
    print(f"{'unit':<24} {'cells':>8} {'logic':>8} {'registers':>9} {'macros':>6} {'cell area':>10}")
    for name in sorted(rows):
        row = rows[name]
        print(f"{name:<24} {row['cells']:>8} {row['logic']:>8} {row['registers']:>9} "
              f"{row['macros']:>6} {row['cell_area']:>10.0f}")


if __name__ == "__main__":
    main()
