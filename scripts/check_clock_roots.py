#!/usr/bin/env python3
"""Compares the clock-root cells of a layout with those that the floorplan placed."""
import argparse
import re
import sys


def read_design(path):
    cells, nets = {}, []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cell" and len(fields) == 6:
            cells[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), fields[5])
        elif fields[0] == "net" and len(fields) == 3:
            nets.append((fields[1], fields[2]))
        else:
            raise SystemExit(f"FAIL check_clock_roots: {path}:{number}: cannot read '{line.strip()}'")
    if not cells:
        raise SystemExit(f"FAIL check_clock_roots: {path} names no clock-root cell")
    return cells, nets


# The floorplan records the database's orientation names, a DEF writes its own.
DEF_ORIENT = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL check_clock_roots: {path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[plain(name)] = (master, placed.group(1) if placed else "UNPLACED",
                                   int(placed.group(2)) if placed else None,
                                   int(placed.group(3)) if placed else None,
                                   DEF_ORIENT.get(placed.group(4), placed.group(4)) if placed else None)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"FAIL check_clock_roots: {path} has no NETS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        routed = rest.find("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest if routed < 0 else rest[:routed])
        nets[plain(name)] = {(plain(inst), pin) for inst, pin in pins}
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the floorplan's record of the clock-root cells")
    parser.add_argument("--def", dest="def_file", required=True, help="layout to check")
    args = parser.parse_args()

    cells, design_nets = read_design(args.design)
    components, nets = read_def(args.def_file)
    failures = []
    for name, (master, x, y, orient) in sorted(cells.items()):
        if name not in components:
            failures.append(f"{name} is missing")
            continue
        found = components[name]
        if found[0] != master:
            failures.append(f"{name} is {found[0]}, designed {master}")
        if found[1] != "FIXED" or (found[2], found[3], found[4]) != (x, y, orient):
            failures.append(f"{name} stands {found[1]} at ({found[2]} {found[3]}) {found[4]}, "
                            f"designed FIXED at ({x} {y}) {orient}")
    for domain, net in design_nets:
        if net not in nets:
            failures.append(f"{domain}: net {net} between the clock-root cells is missing")
            continue
        loads = {pin for pin in nets[net] if pin[0] != "PIN"}
        strangers = {inst for inst, _ in loads if inst not in cells}
        if strangers:
            failures.append(f"{domain}: net {net} between the clock-root cells reaches {', '.join(sorted(strangers))}")

    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL check_clock_roots: {len(failures)} differences from the floorplan's clock roots; {args.def_file}")
        return 1
    print(f"PASS check_clock_roots: {len(cells)} cells at their masters and places, {len(design_nets)} nets between them "
          f"with no other cell; {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
