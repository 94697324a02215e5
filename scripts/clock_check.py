#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SLOW = "slow"
FAST = "fast"

# LIMITS (ns)
INSERTION_LIMITS = {"core_clk": 3.0, "rd_clk": 2.7, "wr_clk": 2.7}
SKEW_LIMIT = 0.6
OFFSET_TOLERANCE = 0.15

# SKEW SCHEDULE
# name, macro clock pins, clock, target offset from the mean register latency of that clock
SCHEDULE = [
    ("statistics macros, A_CLK", r"^g_lane\[\d+\]\.u_bank\.u_(lo|hi)\.u_macro/A_CLK$", "core_clk", -0.85),
    ("statistics macros, B_CLK", r"^g_lane\[\d+\]\.u_bank\.u_(lo|hi)\.u_macro/B_CLK$", "core_clk", -0.85),
    ("table macros, A_CLK", r"^g_table\[\d+\]\.u_table\.u_macro/A_CLK$", "core_clk", -0.65),
    ("table macros, B_CLK", r"^g_table\[\d+\]\.u_table\.u_macro/B_CLK$", "wr_clk", -0.5),
]
SCHEDULED_PINS = 20                  # eight statistics macros and two tables, two clock pins each


class CheckError(Exception):
    pass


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
    arguments = parser.parse_args()

    try:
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
    matched = 0
    worst = 0.0
    for name, pattern, clock, target in SCHEDULE:
        pins = sorted(pin for pin in latency.get((SLOW, clock, "macro"), {}) if re.match(pattern, pin))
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
    if matched != SCHEDULED_PINS:
        failures.append(f"{matched} scheduled macro clock pins found on their clocks, {SCHEDULED_PINS} expected")

    summary = f"slow corner: {', '.join(slow_figures)}; largest offset error {worst:.3f} ns over {matched} pins; {arguments.layout}"
    if failures:
        print(f"FAIL clock_check: {'; '.join(failures[:4])}"
              + (f" and {len(failures) - 4} more" if len(failures) > 4 else "") + f"; {summary}")
        return 1
    print(f"PASS clock_check: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
