#!/usr/bin/env python3
"""Hand-off views of a release against those of an earlier release.

After a metal-only change the abstract (LEF) must be byte for byte the base's. After new base layers
(--abstract listed) every line of the abstract that differs is listed, pin by pin: antenna figures may
change, while the size, the pins' shapes, directions and uses and the obstructions must not. Each other
view is listed as equal or changed, and for Liberty views with the number of table values that moved and
the largest move.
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


def lef_sections(path):
    """The abstract's lines by section: the macro's own lines, each pin, the obstructions."""
    sections = {}
    section = "MACRO"
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1:
            section = f"PIN {words[1]}"
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and section == f"PIN {words[1]}":
            sections.setdefault(section, []).append(line.strip())
            section = "MACRO"
            continue
        sections.setdefault(section, []).append(line.strip())
    return sections


def abstract_differences(base, new):
    """Each differing line of the abstract, and whether any of them is one that must not change."""
    before, after = lef_sections(base), lef_sections(new)
    listed = []
    frozen = False
    for section in sorted(set(before) | set(after)):
        old_lines, new_lines = before.get(section, []), after.get(section, [])
        if old_lines == new_lines:
            continue
        if section not in before or section not in after:
            listed.append(f"  {section}: {'added' if section not in before else 'removed'}")
            frozen = True
            continue
        old_other = [line for line in old_lines if not line.startswith("ANTENNA")]
        new_other = [line for line in new_lines if not line.startswith("ANTENNA")]
        if old_other != new_other:
            frozen = True
            listed.append(f"  {section}: shapes or properties other than antenna figures differ")
        old_antenna = [line for line in old_lines if line.startswith("ANTENNA")]
        new_antenna = [line for line in new_lines if line.startswith("ANTENNA")]
        if old_antenna != new_antenna:
            gone = [line for line in old_antenna if line not in new_antenna]
            came = [line for line in new_antenna if line not in old_antenna]
            listed.append(f"  {section}: antenna {'; '.join(gone) or '-'} -> {'; '.join(came) or '-'}")
    return listed, frozen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="views folder of the base release")
    parser.add_argument("--new", required=True, help="views folder of this release")
    parser.add_argument("--design", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--abstract", choices=("frozen", "listed"), default="frozen",
                        help="frozen: the LEF must equal the base's; listed: its differences are listed")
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
        if name.endswith(".lef") and args.abstract == "frozen":
            lines.append(f"{name:<24} {'equal' if same else 'CHANGED'} (the abstract must not change)")
            if not same:
                failed.append(f"{name} differs from the base release's")
            continue
        if name.endswith(".lef"):
            listed, frozen = abstract_differences(base, new)
            lines.append(f"{name:<24} {'equal' if same else f'changed in {len(listed)} sections'}")
            lines.extend(listed)
            if frozen:
                failed.append(f"{name}: the size, a pin's shape or the obstructions differ from the base release's")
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
    kept = "the abstract is the base release's" if args.abstract == "frozen" else \
        "the abstract keeps the base release's size, pins and obstructions"
    verdict = f"FAIL compare_views: {'; '.join(failed)}" if failed else f"PASS compare_views: {kept}"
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
