#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_floorplan import CheckError, Checker, check_utilization, number, read_def, read_lefs, read_settings

PHYSICAL_ONLY = re.compile(r"^sg13g2_(fill|decap)")
CORNERS = ("slow", "fast")


# Per corner (area, count, pct) of the hold buffers that the mode needs, the totals and the wire basis
def read_mode_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        raise CheckError(f"no mode report at {path}")
    header = None
    corners = {}
    totals = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["corner"]:
            header = fields
        elif header and len(fields) == len(header) and fields[0] in CORNERS:
            row = dict(zip(header, fields))
            try:
                corners[fields[0]] = (float(row["hold_buf_um2"]), int(row["count"]), float(row["pct"]))
            except (KeyError, ValueError):
                raise CheckError(f"unread corner line in {path}: {line.strip()}")
        elif len(fields) == 2 and fields[0] in ("cell_area_um2", "hold_buffers", "hold_buffer_area_um2",
                                                 "hold_buffer_area_pct"):
            totals[fields[0]] = float(fields[1])
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing or "hold_buffers" not in totals:
        raise CheckError(f"{path} lacks {', '.join(missing) or 'the hold buffer total'}")
    basis = lines[0].split(", ", 1)[1] if lines and ", " in lines[0] else "unknown wires"
    return corners, totals, basis


def main():
    parser = argparse.ArgumentParser(description="Hold-buffer area against the cell area, and the placed "
                                                 "utilization of the L, on a layout DEF.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan record written by the floorplan stage")
    parser.add_argument("--hold-pattern", required=True, help="instance names of the inserted hold buffers")
    parser.add_argument("--limit-pct", type=float, default=2.0, help="hold-buffer area, percent of the cell area")
    parser.add_argument("--mode-report", action="append", default=[], metavar="MODE=PATH",
                        help="the flow's timing report of a mode on the same layout")
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files in the order the flow reads them: the shared settings, then the level's")
    arguments = parser.parse_args()

    check = Checker()
    try:
        hold_name = re.compile(arguments.hold_pattern)
        settings = {}
        for path in arguments.settings:
            settings.update(read_settings(path))
        sizes, _ = read_lefs()
        _, components, _, _, _, _ = read_def(arguments.def_path)
        macro_master = settings.get("sram_master")
        if not macro_master:
            raise CheckError("setting sram_master is missing")

        # AREAS
        # The cell area is that of the standard cells, hold buffers included, without macros, fill and
        # decap.
        cell_area = 0.0
        hold_area = 0.0
        hold_masters = Counter()
        for name, (master, *_) in components.items():
            if master not in sizes:
                raise CheckError(f"no LEF size for {master}")
            if master == macro_master or PHYSICAL_ONLY.match(master):
                continue
            area = sizes[master][0] * sizes[master][1]
            cell_area += area
            if hold_name.match(name):
                hold_area += area
                hold_masters[master] += 1
        if cell_area == 0.0:
            raise CheckError(f"no standard cells in {arguments.def_path}")

        # MODES AND CORNERS
        # The flow counts a hold buffer for a mode and corner when the paths through it would fail
        # hold there without it.
        reports = {}
        for entry in arguments.mode_report:
            mode, _, path = entry.partition("=")
            if not mode or not path:
                raise CheckError(f"mode report {entry} is not MODE=PATH")
            reports[mode] = read_mode_report(path)
        if not reports:
            raise CheckError("no mode report given")

        # UTILIZATION
        check_utilization(check, settings, arguments.floorplan, components, sizes)
        utilization_limit = number(settings, "placed_utilization_max")
    except (CheckError, OSError, KeyError, ValueError, IndexError, re.error) as error:
        print(f"FAIL hold_check: {error}")
        return 1

    share = 100.0 * hold_area / cell_area
    count = sum(hold_masters.values())
    worst_mode = max((corners[corner][2], f"{mode} {corner}") for mode, (corners, _, _) in reports.items()
                     for corner in CORNERS)
    print(f"{'master':<22} {'count':>6} {'area (um2)':>11}")
    for master, found in sorted(hold_masters.items()):
        print(f"{master:<22} {found:>6} {found * sizes[master][0] * sizes[master][1]:>11.1f}")
    print(f"{'hold buffers':<22} {count:>6} {hold_area:>11.1f}")
    print(f"{'standard cells':<22} {'':>6} {cell_area:>11.1f}")
    print()
    print(f"{'mode':<6} {'corner':<6} {'count':>6} {'area (um2)':>11} {'share':>7}  as the flow reports them")
    failures = []
    for mode, (corners, totals, basis) in reports.items():
        for corner in CORNERS:
            area, found, pct = corners[corner]
            print(f"{mode:<6} {corner:<6} {found:>6} {area:>11.1f} {pct:>6.2f}%  {basis}")
            if pct >= arguments.limit_pct:
                failures.append(f"{mode} {corner} needs {pct:.2f}% of the cell area in hold buffers")
        if int(totals["hold_buffers"]) != count:
            failures.append(f"the {mode} report counts {int(totals['hold_buffers'])} hold buffers and the DEF {count}")
    print()
    for message in check.passes:
        print(f"pass  {message}")
    for message in check.failures:
        print(f"FAIL  {message}")

    placed = [match.group(1) for message in check.passes + check.failures
              for match in [re.match(r"placed utilization of the L ([\d.]+)%", message)] if match]
    failures += check.failures
    if not placed:
        failures.append("no placed utilization from the floorplan check")
    if share >= arguments.limit_pct:
        failures.insert(0, f"hold buffers {share:.2f}% of the cell area, at or over {arguments.limit_pct}%")
    summary = (f"{count} hold buffers, {hold_area:.1f} um2, {share:.2f}% of {cell_area:.1f} um2 of standard cells "
               f"(limit {arguments.limit_pct}%); largest share needed in one mode and corner {worst_mode[0]:.2f}% "
               f"({worst_mode[1]}); placed utilization of the L {placed[0] if placed else 'unknown'}% "
               f"(limit {utilization_limit}%); {arguments.def_path}")
    if failures:
        print(f"FAIL hold_check: {'; '.join(failures)}; {summary}")
        return 1
    print(f"PASS hold_check: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
