#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

CONTROL_OUTPUTS = ["pkt_in_ready", "pkt_out_valid", "pkt_out_last", "pwr_step_valid", "wpg_entry_valid"]


def main():
    parser = argparse.ArgumentParser(description="Run the bench on a netlist in four states and check that no "
                                                 "control output is unknown once reset has acted.")
    parser.add_argument("--label", required=True, help="name of the netlist in the verdict")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--design", default="design.json",
                        help="gives the core period for +period_ns, and the bench's plusargs and case folders")
    parser.add_argument("--test", default="workload", help="bench case, run with the design file's plusargs for it")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- then the simulator's command line")
    arguments = parser.parse_args()
    name = f"xprop_sim ({arguments.label})"

    def fail(message):
        print(f"FAIL {name}: {message}")
        return 1

    command = [word for word in arguments.simulator if word != "--"]
    if not command:
        return fail("no simulator command after --")
    if not os.path.exists(arguments.netlist):
        return fail(f"no netlist at {arguments.netlist}")
    try:
        design = json.load(open(arguments.design))
        period = design["clocks"][0]["period_ns"]
        float(period)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        return fail(f"no core period in {arguments.design} ({error})")

    # BENCH CASE
    # The case runs with the plusargs that the design file gives its bench run, such as the two-lane
    # level's +cases=tests/cases_l2. Its case file must be in the folder that +cases names, or else in
    # one of the bench's data folders.
    try:
        runs = [entry.split() for entry in design["bench"]["plusargs"]]
        folders = design["bench"]["data"]
    except (KeyError, TypeError, AttributeError) as error:
        return fail(f"no bench plusargs and data folders in {arguments.design} ({error})")
    plusargs = [words for words in runs if f"+test={arguments.test}" in words]
    if len(plusargs) != 1:
        return fail(f"{arguments.design} gives {len(plusargs)} bench runs of +test={arguments.test}, not one")
    named = [word.split("=", 1)[1] for word in plusargs[0] if word.startswith("+cases=")]
    cases = [os.path.join(folder, f"{arguments.test}.case") for folder in named or folders]
    if not any(os.path.exists(case) for case in cases):
        return fail(f"no case file {' or '.join(cases)}")

    # SIMULATION
    command += plusargs[0] + [f"+period_ns={period}"]
    os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
    try:
        with open(arguments.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {arguments.timeout} s (log {arguments.log})")
    except OSError as error:
        return fail(f"the simulator did not start: {error}")
    text = open(arguments.log).read()

    # VERDICT
    problems = []
    if result.returncode != 0:
        problems.append(f"simulator exit {result.returncode}")
    errors = [line.strip() for line in text.splitlines() if line.startswith(("ERROR", "BENCH FAIL"))]
    if "BENCH PASS" not in text or errors:
        problems.append("bench: " + (errors[0] if errors else "no BENCH PASS"))

    figures = {}
    for output, samples, unknown, first in re.findall(
            r"^XPROP output (\w+) samples (\d+) unknown (\d+) first_unknown_ns (-?[\d.]+)$", text, re.M):
        figures[output] = (int(samples), int(unknown), float(first))
    for output in CONTROL_OUTPUTS:
        if output not in figures:
            problems.append(f"no monitor figure for {output}")
            continue
        samples, unknown, first = figures[output]
        if samples == 0:
            problems.append(f"{output} never sampled after reset")
        elif unknown:
            problems.append(f"{output} unknown on {unknown} of {samples} edges, first at {first:.3f} ns")

    counts = ", ".join(f"{output} {figures[output][1]}/{figures[output][0]}"
                       for output in CONTROL_OUTPUTS if output in figures)
    summary = f"unknown/sampled edges after reset: {counts or 'none'}; netlist {arguments.netlist}"
    if problems:
        print(f"FAIL {name}: {'; '.join(problems[:4])}; {summary}")
        return 1
    source = f" from {named[0]}" if named else ""
    print(f"PASS {name}: bench case {arguments.test}{source} passed, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
