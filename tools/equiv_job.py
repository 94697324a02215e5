#!/usr/bin/env python3
import argparse
import json
import sys

# Kinds of reference findings under which an x of the RTL may take any value that serves.
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case", "z"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the eqcheck job for the netlist against the RTL.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--reference", required=True, help="reference, relative to the job's folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the job's folder")
    parser.add_argument("--stages", required=True, help="stages folder, relative to the job's folder")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file")
    parser.add_argument("--clock", action="append", default=[], help="clock beyond those of design.json")
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design["clocks"]]
    clocks += [clock for clock in args.clock if clock not in clocks]

    kinds = set()
    with open(args.findings) as handle:
        for line in handle:
            words = line.split()
            if words:
                kinds.add(words[0])
    if "stop" in kinds:
        sys.exit(f"{args.findings}: the reference was refused")
    golden_x = "dont_care" if kinds & DONT_CARE_KINDS else "free"

    boxes = args.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{design['top']}'",
        f"verilog_design2_top: '{design['top']}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        # Several asynchronous clocks: glitches and crossings are left to the sign-off checks.
        "control_rule: off",
        f"hints: {quoted([args.stages])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.constant:
        pairs = [item.split("=", 1) for item in args.constant]
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
