#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

import check_floorplan

SLOW = "slow"
FAST = "fast"

# LIMITS (ns)
# core_clk's limit is the specification's 3.0 ns tightened to release 1.7's target of 2.7 ns.
INSERTION_LIMITS = {"core_clk": 2.7, "rd_clk": 2.7, "wr_clk": 2.7}
SKEW_LIMIT = 0.6
OFFSET_TOLERANCE = 0.15


class CheckError(Exception):
    pass


def tcl_words(text):
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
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
                raise CheckError("unbalanced braces in the skew schedule")
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                if text[end] in '{}"\\':
                    raise CheckError(f"cannot read the skew schedule word at '{text[position:end + 20]}'")
                end += 1
            words.append(text[position:end])
            position = end


# SKEW SCHEDULE
# The flow's own list, read from the same settings files in the same order: name, macro pattern, pins,
# clock, offset from the mean register latency of that clock, and reason.
def read_schedule(paths):
    settings = {}
    try:
        for path in paths:
            settings.update(check_floorplan.read_settings(path))
    except check_floorplan.CheckError as error:
        raise CheckError(str(error))
    for name in ("skew_schedule", "sram_master"):
        if name not in settings:
            raise CheckError(f"setting {name} is missing from {' and '.join(paths)}")
    words = tcl_words(settings["skew_schedule"])
    if not words or len(words) % 6:
        raise CheckError(f"the skew schedule holds {len(words)} words, not entries of six")
    schedule = []
    for index in range(0, len(words), 6):
        name, pattern, pins, clock, offset, _ = words[index:index + 6]
        try:
            compiled = re.compile(pattern)
            target = float(offset)
        except (re.error, ValueError) as error:
            raise CheckError(f"skew schedule entry {name}: {error}")
        if clock not in INSERTION_LIMITS or not pins.split():
            raise CheckError(f"skew schedule entry {name}: clock {clock} or pins '{pins}' not understood")
        schedule.append((name, compiled, pins.split(), clock, target))
    return schedule, settings["sram_master"]


# Macro instances of the layout, names without DEF escapes
def read_macros(path, master):
    declared = None
    found = 0
    macros = []
    with open(path) as layout:
        for line in layout:
            fields = line.split()
            if declared is None:
                if fields[:1] == ["COMPONENTS"]:
                    if len(fields) != 3 or not fields[1].isdigit():
                        raise CheckError(f"cannot read '{line.strip()}' in {path}")
                    declared = int(fields[1])
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                break
            if fields[:1] == ["-"]:
                if len(fields) < 3:
                    raise CheckError(f"cannot read the component line '{line.strip()}' in {path}")
                found += 1
                if fields[2] == master:
                    macros.append(fields[1].replace("\\", ""))
        else:
            raise CheckError(f"{path} has no complete COMPONENTS section")
    if found != declared:
        raise CheckError(f"{path} declares {declared} components and lists {found}")
    if not macros:
        raise CheckError(f"{path} holds no {master} macro")
    return sorted(macros)


def read_arrivals(path):
    if not os.path.exists(path):
        raise CheckError(f"no arrivals at {path}")
    parasitics = None
    latency = defaultdict(dict)          # (corner, clock, kind) -> {pin: ns}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            if fields[1:2] == ["parasitics"] and len(fields) == 3:
                parasitics = fields[2]
            continue
        if len(fields) != 6 or fields[2] not in ("register", "macro"):
            raise CheckError(f"unread line {number} of {path}: {line.strip()[:80]}")
        corner, clock, kind, pin, early, late = fields
        if early == "none" or late == "none":
            raise CheckError(f"no {clock} arrival at {pin} in the {corner} corner")
        # The derates of the mode SDC widen early and late alike, so the midpoint is the latency
        # without OCV, as the sign-off's mean arrival counts it.
        latency[(corner, clock, kind)][pin] = (float(early) + float(late)) / 2
    if parasitics is None:
        raise CheckError(f"{path} does not say which parasitics it used")
    return parasitics, latency


def main():
    parser = argparse.ArgumentParser(description="Judge insertion delay, skew and the skew schedule from "
                                                 "clock arrivals dumped by clock_check.tcl.")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--layout", required=True, help="the DEF that was timed, for the verdict")
    parser.add_argument("--log", required=True, help="the timer's log, for warnings on the SPEF")
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files in the order the flow reads them, for the skew schedule")
    arguments = parser.parse_args()

    try:
        schedule, sram_master = read_schedule(arguments.settings)
        layout_macros = read_macros(arguments.layout, sram_master)
        parasitics, latency = read_arrivals(arguments.arrivals)
        log = open(arguments.log).read().splitlines()
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL clock_check: {error}")
        return 1

    failures = []
    if parasitics != "extracted":
        failures.append(f"parasitics are an {parasitics}, not extracted from the routed layout")
    # A net of the SPEF that the timer cannot map keeps no wire, and its clock arrives early.
    spef_warnings = [line for line in log if re.match(r"^\[(WARNING|ERROR) [^]]*\] \S+\.spef\b", line)]
    if spef_warnings:
        failures.append(f"{len(spef_warnings)} warnings on reading the SPEF, first: {spef_warnings[0]}")

    # INSERTION DELAY AND SKEW
    means = {}
    slow_figures = []
    print(f"{'clock':<9} {'corner':<6} {'registers':>9} {'mean':>7} {'min':>7} {'max':>7} {'skew':>6} "
          f"{'insertion':>9} {'limit':>6}")
    for clock, limit in INSERTION_LIMITS.items():
        for corner in (SLOW, FAST):
            registers = latency.get((corner, clock, "register"), {})
            if not registers:
                failures.append(f"{clock} reaches no register in the {corner} corner")
                continue
            values = list(registers.values())
            macros = list(latency.get((corner, clock, "macro"), {}).values())
            mean = sum(values) / len(values)
            means[(corner, clock)] = mean
            skew = max(values) - min(values)
            insertion = max(values + macros)
            print(f"{clock:<9} {corner:<6} {len(values):>9} {mean:>7.3f} {min(values):>7.3f} {max(values):>7.3f} "
                  f"{skew:>6.3f} {insertion:>9.3f} {limit if corner == SLOW else '':>6}")
            if corner == SLOW:
                slow_figures.append(f"{clock} insertion {insertion:.3f} skew {skew:.3f}")
            if skew > SKEW_LIMIT:
                failures.append(f"{clock} skew {skew:.3f} ns at the {corner} corner over {SKEW_LIMIT}")
            if corner == SLOW and insertion > limit:
                failures.append(f"{clock} insertion delay {insertion:.3f} ns over {limit}")

    # SCHEDULED OFFSETS
    print()
    print(f"{'pin':<44} {'clock':<9} {'target':>6} {'slow':>7} {'error':>6} {'fast':>7}")
    # Every macro of the layout must be named by the schedule, and every pin that the schedule names on
    # those macros must have an arrival on its clock.
    matched = 0
    expected = 0
    worst = 0.0
    scheduled = set()
    entries = []
    for name, pattern, pin_names, clock, target in schedule:
        instances = [macro for macro in layout_macros if pattern.search(macro)]
        if not instances:
            failures.append(f"skew schedule entry {name} names no macro of the layout")
        scheduled.update(instances)
        for pin_name in pin_names:
            expected += len(instances)
            entries.append((f"{name} {pin_name}", {f"{macro}/{pin_name}" for macro in instances}, clock, target))
    unscheduled = [macro for macro in layout_macros if macro not in scheduled]
    if unscheduled:
        failures.append(f"{len(unscheduled)} macros outside the skew schedule, first {unscheduled[0]}")
    for name, wanted, clock, target in entries:
        pins = sorted(pin for pin in latency.get((SLOW, clock, "macro"), {}) if pin in wanted)
        if not pins:
            failures.append(f"{name}: no clock pin found on {clock}")
            continue
        for pin in pins:
            matched += 1
            offset = {}
            for corner in (SLOW, FAST):
                value = latency.get((corner, clock, "macro"), {}).get(pin)
                if value is None or (corner, clock) not in means:
                    failures.append(f"{pin}: no {clock} arrival in the {corner} corner")
                    offset[corner] = float("nan")
                else:
                    offset[corner] = value - means[(corner, clock)]
            error = offset[SLOW] - target
            if error == error:
                worst = max(worst, abs(error))
            print(f"{pin:<44} {clock:<9} {target:>+6.2f} {offset[SLOW]:>+7.3f} {error:>+6.3f} {offset[FAST]:>+7.3f}")
            if not abs(error) <= OFFSET_TOLERANCE:
                failures.append(f"{pin} offset {offset[SLOW]:+.3f} ns, {error:+.3f} from its target {target:+.2f}")
    if matched != expected:
        failures.append(f"{matched} scheduled macro clock pins found on their clocks, {expected} expected "
                        f"on the {len(layout_macros)} macros of the layout")

    summary = f"slow corner: {', '.join(slow_figures)}; largest offset error {worst:.3f} ns over {matched} pins; {arguments.layout}"
    if failures:
        print(f"FAIL clock_check: {'; '.join(failures[:4])}"
              + (f" and {len(failures) - 4} more" if len(failures) > 4 else "") + f"; {summary}")
        return 1
    print(f"PASS clock_check: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
