#!/usr/bin/env python3
import argparse
import re
import sys
from collections import namedtuple
from pathlib import Path

# ROUTER MARKERS LISTED IN signoff/pending
# The row flow_router_markers names these figures for each level, and the check fails where the row no
# longer names one of them. Places are in database units (1000 per um): the notch edge's y and x range,
# and the largest box that a marker may have (one pin wide, and as tall as the router draws a marker on
# the edge).
ListedMarkers = namedtuple("ListedMarkers", "kind layer edge_y edge_x0 edge_x1 width height count")
LISTED_MARKERS = {
    "wsc_top": ListedMarkers("Short", "Metal2", 737520, 1886880, 2830080, 200, 2, 44),
    "wsc_top_l2": ListedMarkers("Short", "Metal2", 417480, 2225760, 3338400, 200, 2, 44),
}
MARKER_KEY = "flow_router_markers"
DBU_PER_UM = 1000

# Groups that must report paths in each mode, and the hold rows of both corners
REQUIRED_ROWS = {
    "func": ("core_clk", "rd_clk", "wr_clk", "asynchronous", "hold_slow", "hold_fast"),
    "shift": ("scan_clk", "hold_slow", "hold_fast"),
}

GROUP_HEADER = ["group", "wns_ns", "tns_ns", "failing", "ends"]
CORNER_HEADER = ["corner", "setup_wns", "setup_tns", "failing", "hold_wns", "hold_tns", "failing",
                 "hold_buf_um2", "count", "pct"]
NUMBER = r"-?\d+(?:\.\d+)?"
Marker = namedtuple("Marker", "line kind sources layer box")


class ReportError(Exception):
    pass


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


# TIMING TABLES
def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path} line {line_number}: '{text}' is not a number")


def read_slack_rows(path, mode):
    """{row: wns or None} from the slack table of a timing report; every line of the file must be read."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    rows = {}
    table = None
    for index, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            table = None
        elif fields == GROUP_HEADER:
            if rows:
                raise ReportError(f"{path} line {index}: a second slack table")
            table = "group"
        elif fields == CORNER_HEADER:
            table = "corner"
        elif table == "group":
            if fields[0] in rows:
                raise ReportError(f"{path} line {index}: {fields[0]} is listed twice")
            if len(fields) == 2 and fields[1] == "none":
                rows[fields[0]] = None
            elif len(fields) == 5:
                rows[fields[0]] = number(fields[1], path, index)
                for text in fields[2:]:
                    number(text, path, index)
            else:
                raise ReportError(f"{path} line {index}: cannot read the row '{line}'")
        elif table == "corner" and len(fields) == len(CORNER_HEADER):
            for text in fields[1:]:
                number(text.lstrip(">"), path, index)
        elif index == 1 and re.match(rf"Mode {mode} at \S+, ", line):
            continue
        elif index == 1 and line.startswith("Mode "):
            raise ReportError(f"{path} is not a report of mode {mode}: '{line}'")
        elif re.fullmatch(r"Slack by path group, \S.*", line):
            continue
        elif len(fields) == 2 and re.fullmatch(r"[a-z_0-9]+", fields[0]) and re.fullmatch(NUMBER, fields[1]):
            continue
        else:
            raise ReportError(f"{path} line {index}: cannot read '{line}'")
    if not rows:
        raise ReportError(f"{path}: no slack table")
    missing = [row for row in REQUIRED_ROWS[mode] if row not in rows]
    if missing:
        raise ReportError(f"{path}: no row for {', '.join(missing)}")
    return rows


def slack_key(mode, row):
    return f"flow_slack_{row}" if mode == "func" else f"flow_slack_{mode}_{row}"


def judge_slack(mode, rows, keys, consulted):
    failures = []
    for row, wns in rows.items():
        key = slack_key(mode, row)
        consulted.add(key)
        listed = key in keys
        if wns is None:
            status, figure = ("FAIL  " if row in REQUIRED_ROWS[mode] else "none  "), "no path"
        else:
            status, figure = ("listed" if listed and wns < 0 else "ok    " if wns >= 0 else "FAIL  "), f"{wns:+.3f} ns"
        print(f"{status} slack {mode} {row} {figure}")
        if wns is None and row in REQUIRED_ROWS[mode]:
            failures.append(f"{mode} {row} has no path, so its checks are not timed")
        elif wns is not None and wns < 0 and not listed:
            failures.append(f"negative slack in {mode} {row}")
        elif listed and (wns is None or wns >= 0):
            failures.append(f"{key} is listed in pending but its slack is met: remove the row")
    return failures


# ROUTER MARKERS
def read_markers(path):
    """Every marker of the router's DRC report; a line of another form fails the check."""
    box = re.compile(rf"\tbbox = \(\s*({NUMBER}),\s*({NUMBER})\s*\) - \(\s*({NUMBER}),\s*({NUMBER})\s*\) on Layer (\S+)")
    markers = []
    current = None
    for index, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("violation type: "):
            if current is not None:
                raise ReportError(f"{path} line {current['line']}: the marker has no box")
            current = {"line": index, "kind": line[len("violation type: "):].strip(), "sources": ""}
        elif current is not None and line.startswith("\tsrcs:"):
            current["sources"] = line[len("\tsrcs:"):].strip()
        elif current is not None and line.startswith("\tcomment: "):
            continue
        elif current is not None and box.fullmatch(line):
            match = box.fullmatch(line)
            corners = [round(float(value) * DBU_PER_UM) for value in match.groups()[:4]]
            markers.append(Marker(current["line"], current["kind"], current["sources"], match.group(5),
                                  (min(corners[0], corners[2]), min(corners[1], corners[3]),
                                   max(corners[0], corners[2]), max(corners[1], corners[3]))))
            current = None
        elif not line.strip() and current is None:
            continue
        else:
            raise ReportError(f"{path} line {index}: cannot read '{line}'")
    if current is not None:
        raise ReportError(f"{path} line {current['line']}: the marker has no box")
    return markers


def fits_row(marker, row):
    x0, y0, x1, y1 = marker.box
    return (marker.kind == row.kind and marker.layer == row.layer
            and y0 <= row.edge_y <= y1 and y1 - y0 <= row.height
            and row.edge_x0 <= x0 and x1 <= row.edge_x1 and x1 - x0 <= row.width)


def sort_markers(markers, row):
    """Listed and unlisted markers: of the shape the row describes, one a pin and no more than its count."""
    candidates = sorted((marker for marker in markers if fits_row(marker, row)),
                        key=lambda marker: marker.box[0] + marker.box[2])
    unlisted = [marker for marker in markers if not fits_row(marker, row)]
    listed = []
    # Notch pins stand more than a pin width apart, so a second marker within a pin width of the last
    # one lies at the same pin.
    for marker in candidates:
        centre = (marker.box[0] + marker.box[2]) / 2
        if listed and centre - (listed[-1].box[0] + listed[-1].box[2]) / 2 < row.width:
            unlisted.append(marker)
        elif len(listed) == row.count:
            unlisted.append(marker)
        else:
            listed.append(marker)
    return listed, sorted(unlisted, key=lambda marker: marker.line)


def describe(marker):
    x0, y0, x1, y1 = (value / DBU_PER_UM for value in marker.box)
    return (f"line {marker.line}: {marker.kind} on {marker.layer} at ({x0:.4f}, {y0:.4f}) - ({x1:.4f}, {y1:.4f})"
            f" {marker.sources}")


def unnamed_figures(reason, row):
    figures = [row.kind, row.layer, str(row.edge_y), str(row.edge_x0), str(row.edge_x1), str(row.count),
               f"{row.width} x {row.height}"]
    return [figure for figure in figures if not re.search(rf"(?<![\w.]){re.escape(figure)}(?!\w|\.\d)", reason)]


def judge_markers(markers, level, keys, consulted):
    consulted.add(MARKER_KEY)
    row = LISTED_MARKERS[level]
    if MARKER_KEY in keys:
        unnamed = unnamed_figures(keys[MARKER_KEY], row)
        if unnamed:
            return [f"the row {MARKER_KEY} in pending does not name {', '.join(unnamed)}, which this check "
                    f"holds the markers of {level} to: the row and the check must agree"]
        listed, unlisted = sort_markers(markers, row)
    else:
        listed, unlisted = [], list(markers)

    print(f"{'listed' if listed else 'ok    '} router markers {len(listed)} on the notch edge of {level}"
          f" ({row.kind} on {row.layer}, at most {row.count} listed)")
    print(f"{'FAIL  ' if unlisted else 'ok    '} router markers {len(unlisted)} not listed")
    for marker in unlisted[:20]:
        print(f"    {describe(marker)}")
    if len(unlisted) > 20:
        print(f"    and {len(unlisted) - 20} more")

    failures = []
    if unlisted:
        failures.append(f"{len(unlisted)} router markers that pending does not list")
    if MARKER_KEY in keys and not listed:
        failures.append(f"{MARKER_KEY} is listed in pending but the router left none of its markers: remove the row")
    return failures


def main():
    parser = argparse.ArgumentParser(description="The routed flow's slack in each mode and the router's markers, "
                                                 "against what signoff/pending lists.")
    parser.add_argument("--timing", action="append", required=True, metavar="MODE=PATH",
                        help="a mode's timing report of the routed stage (func: the flow's own table)")
    parser.add_argument("--drc", required=True, help="the router's marker report of the same stage")
    parser.add_argument("--level", required=True, choices=sorted(LISTED_MARKERS))
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        reports = dict(entry.split("=", 1) for entry in args.timing)
    except ValueError:
        print("FAIL flow check: --timing takes MODE=PATH")
        return 1
    missing_modes = sorted(set(REQUIRED_ROWS) - set(reports))
    unknown_modes = sorted(set(reports) - set(REQUIRED_ROWS))
    if missing_modes or unknown_modes:
        print(f"FAIL flow check: timing reports are needed for exactly the modes {', '.join(REQUIRED_ROWS)}")
        return 1

    try:
        keys = pending_keys(args.pending) if Path(args.pending).exists() else {}
        tables = {mode: read_slack_rows(path, mode) for mode, path in reports.items()}
        markers = read_markers(args.drc)
    except (OSError, ReportError) as error:
        print(f"FAIL flow check: {error}")
        return 1

    failures = []
    consulted = set()
    for mode, rows in tables.items():
        failures += judge_slack(mode, rows, keys, consulted)
    failures += judge_markers(markers, args.level, keys, consulted)

    # A slack row of pending that names no row of these reports is stale.
    stale = sorted(key for key in keys if key.startswith("flow_slack_") and key not in consulted)
    for key in stale:
        print(f"FAIL   {key} is listed in pending but names no row of these reports")
        failures.append(f"{key} names nothing that this check reads: remove or rename the row")

    if failures:
        print("FAIL flow check: " + "; ".join(failures))
        return 1
    print("PASS flow check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
