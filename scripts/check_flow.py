#!/usr/bin/env python3
"""Holds the routed flow's own reports to zero slack and zero router markers, less what signoff/pending lists."""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


def read_groups(path):
    """{group: wns} from the flow's timing table; every row must parse."""
    groups = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:2] == ["group", "wns_ns"]:
        raise ValueError(f"{path}: no timing table header")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            break
        if len(fields) != 5:
            raise ValueError(f"{path}: cannot read the row '{line}'")
        groups[fields[0]] = float(fields[1])
    if not groups:
        raise ValueError(f"{path}: the timing table is empty")
    return groups


def read_markers(path):
    text = Path(path).read_text()
    return len(re.findall(r"^violation type:", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    failures = []
    try:
        keys = pending_keys(args.pending) if Path(args.pending).exists() else {}
        groups = read_groups(args.timing)
        markers = read_markers(args.drc)
    except (OSError, ValueError) as error:
        print(f"FAIL flow check: {error}")
        return 1

    # SLACK
    for group, wns in groups.items():
        listed = f"flow_slack_{group}" in keys
        print(f"{'listed' if listed else 'ok    ' if wns >= 0 else 'FAIL  '} slack {group} {wns:+.3f} ns")
        if wns < 0 and not listed:
            failures.append(f"negative slack in {group}")
        if wns >= 0 and listed:
            failures.append(f"flow_slack_{group} is listed in pending but its slack is met: remove the row")

    # ROUTER MARKERS
    listed = "flow_router_markers" in keys
    print(f"{'listed' if listed else 'ok    ' if markers == 0 else 'FAIL  '} router markers {markers}")
    if markers and not listed:
        failures.append(f"{markers} router markers")
    if listed and not markers:
        failures.append("flow_router_markers is listed in pending but the router left none: remove the row")

    if failures:
        print("FAIL flow check: " + "; ".join(failures))
        return 1
    print("PASS flow check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
