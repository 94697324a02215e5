#!/usr/bin/env python3
"""Hand-off views of a metal-only change against those of its base release.

The abstract (LEF) must be byte for byte the base's. Each other view is listed as equal or changed,
and for Liberty views with the number of table values that moved and the largest move.
"""
import argparse
import filecmp
import os
import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")


def liberty_values(path):
    values = []
    for line in open(path):
        if "values" in line or re.match(r"\s*(index_\d|capacitance|rise_capacitance|fall_capacitance)\b", line):
            values.extend(float(number) for number in NUMBER.findall(line.split("(", 1)[-1]))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="views folder of the base release")
    parser.add_argument("--new", required=True, help="views folder of this release")
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"Views of {args.new} against {args.base}", ""]
    failed = []
    names = sorted(name for name in os.listdir(args.base) if name.startswith(args.design))
    if not names:
        failed.append(f"no view of {args.design} in {args.base}")
    for name in names:
        base = os.path.join(args.base, name)
        new = os.path.join(args.new, name)
        if not os.path.isfile(new):
            failed.append(f"{name} missing from {args.new}")
            continue
        same = filecmp.cmp(base, new, shallow=False)
        if name.endswith(".lef"):
            lines.append(f"{name:<24} {'equal' if same else 'CHANGED'} (the abstract must not change)")
            if not same:
                failed.append(f"{name} differs from the base release's")
            continue
        if same:
            lines.append(f"{name:<24} equal")
            continue
        if name.endswith(".lib"):
            before, after = liberty_values(base), liberty_values(new)
            if len(before) != len(after):
                lines.append(f"{name:<24} changed: {len(before)} table values, now {len(after)}")
                continue
            moved = [(abs(b - a), b, a) for b, a in zip(before, after) if b != a]
            largest = max(moved) if moved else (0.0, 0.0, 0.0)
            lines.append(f"{name:<24} changed: {len(moved)} of {len(before)} table values, largest move "
                         f"{largest[0]:.5f} ({largest[1]:g} to {largest[2]:g})")
        else:
            lines.append(f"{name:<24} changed: {os.path.getsize(new)} bytes, {os.path.getsize(base)} in the base")
    lines.append("")
    verdict = f"FAIL compare_views: {'; '.join(failed)}" if failed else "PASS compare_views: the abstract is the base release's"
    lines.append(verdict)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        print(f"FAIL compare_views: {error}", file=sys.stderr)
        sys.exit(1)
