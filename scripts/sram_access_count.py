#!/usr/bin/env python3
"""Accesses of each statistics bank macro by cause in a bench run on the RTL, against the skip rules."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

MONITOR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tb", "sram_access_monitor.sv")
KIT_MODELS = ("sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "sg13g2_stdcell/verilog/sg13g2_udp.v",
              "sg13g2_stdcell/verilog/sg13g2_stdcell.v")
MACRO_FIELDS = ("b_edges", "edge_reads", "readout_reads", "update_reads", "other_reads", "port_b_writes", "b_idle",
                "a_edges", "clear_writes", "edge_writes", "other_writes", "port_a_reads", "a_idle")
BANK_FIELDS = ("cycles", "edges", "read_skips", "update_edges", "write_skips", "level")
CHECK = "sram_access_count"


class Failure(Exception):
    pass


def bank_of(path):
    match = re.search(r"(g_lane\[\d+\]\.u_bank)\.u_sram_access_monitor", path)
    if not match:
        raise Failure(f"monitor path {path} names no bank")
    return match.group(1)


def build(arguments, design):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, model) for model in KIT_MODELS]
    for path in models:
        if not os.path.exists(path):
            raise Failure(f"no kit model {path}")
    sources = [os.path.join(arguments.root, path) for path in design["files"] + design["bench"]["files"]]
    sources += [MONITOR] + models
    objects = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "-j", str(arguments.jobs), "--Mdir", objects]
    command += [f"-I{os.path.join(arguments.root, folder)}" for folder in design.get("inc") or []] + sources
    os.makedirs(arguments.work, exist_ok=True)
    log = os.path.join(arguments.work, "build.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"the build did not finish: {error}")
    binary = os.path.join(objects, f"V{design['bench']['top']}")
    if result.returncode != 0 or not os.path.exists(binary):
        raise Failure(f"the build failed (exit {result.returncode}, log {log})")
    return binary


def simulate(arguments, binary, period):
    command = [binary, f"+verilator+seed+{arguments.seed}", f"+test={arguments.test}", f"+period_ns={period:g}",
               f"+sram_enable_level={arguments.enable_level}"]
    log = os.path.join(arguments.work, f"{arguments.test}_seed{arguments.seed}_level{arguments.enable_level}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=arguments.root)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"the run did not finish: {error}")
    text = open(log).read()
    if result.returncode != 0 or "BENCH PASS" not in text:
        raise Failure(f"bench case {arguments.test} did not pass (exit {result.returncode}, log {log})")
    return text, log


def parse_run(text):
    banks = {}
    macros = {}
    traces = collections.defaultdict(list)
    accesses = collections.defaultdict(collections.Counter)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SRAM_EDGE":
            if len(words) != 4:
                raise Failure(f"edge line does not parse: {line}")
            traces[bank_of(words[1])].append((int(words[2]), int(words[3])))
        elif words[0] == "SRAM_ACCESS":
            if len(words) != 5:
                raise Failure(f"access line does not parse: {line}")
            accesses[f"{bank_of(words[1])}.{words[2]}"][words[3]] += 1
        elif words[0] == "SRAM_BANK":
            values = dict(zip(words[2::2], (int(value) for value in words[3::2])))
            if set(values) != set(BANK_FIELDS):
                raise Failure(f"bank line does not parse: {line}")
            banks[bank_of(words[1])] = values
        elif words[0] == "SRAM_MACRO":
            values = dict(zip(words[3::2], (int(value) for value in words[4::2])))
            if set(values) != set(MACRO_FIELDS):
                raise Failure(f"macro line does not parse: {line}")
            macros[f"{bank_of(words[1])}.{words[2]}"] = values
    if not banks or len(macros) != 2 * len(banks):
        raise Failure(f"the run reported {len(banks)} banks and {len(macros)} macros")
    for name, counts in macros.items():
        traced = {cause: count for cause, count in accesses[name].items()}
        summed = {field.removesuffix("s"): counts[field] for field in MACRO_FIELDS
                  if not field.endswith("edges") and counts[field]}
        if traced != summed:
            raise Failure(f"{name}: the access trace gives {traced}, the monitor's counters {summed}")
    return banks, macros, traces


def case_expectations(path, lanes):
    """Lane edge counters, STATS_READ entries per lane and accepted CLEARs, from the case's expected answers."""
    lines = open(path).read().split("\n")
    edges = collections.defaultdict(list)
    readout = collections.Counter()
    clears = 0
    for index, line in enumerate(lines):
        match = re.match(r"CMD ([0-9a-f]{2})([0-9a-f]{2})([0-9a-f]{4})(?: ([0-9a-f]{8}))?$", line)
        if not match:
            continue
        answer = lines[index + 1].split() if index + 1 < len(lines) else []
        if len(answer) < 2 or answer[0] != "RSP":
            continue
        opcode = int(match.group(1), 16)
        argument = int(match.group(3), 16)
        status = int(answer[1], 16) >> 12 & 0xF
        if status != 0:
            continue
        if opcode == 0x02 and 0x18 <= argument < 0x18 + lanes:
            edges[argument - 0x18].append(int(answer[2], 16))
        elif opcode == 0x12:
            clears += 1
        elif opcode == 0x20 and match.group(4):
            readout[argument >> 8 & 0x3] += int(match.group(4), 16)

    # LANE_EDGES counts from the last CLEAR, so it gives the run's edges only where one CLEAR starts the case
    # and each lane's counter is read once.
    if clears != 1 or sorted(edges) != list(range(lanes)) or any(len(reads) != 1 for reads in edges.values()):
        return None, readout, clears
    return {lane: reads[0] for lane, reads in edges.items()}, readout, clears


def predict(trace):
    """Reads and writes that the skip rules give for one bank's edges, and the shape of the address runs."""
    by_cycle = dict(trace)
    reads = 0
    writes = 0
    gaps = collections.Counter()
    previous = None
    for cycle, address in trace:
        if by_cycle.get(cycle - 1) != address and by_cycle.get(cycle - 2) != address:
            reads += 1
        if by_cycle.get(cycle + 1) != address:
            writes += 1
        if previous is not None:
            gaps[min(cycle - previous - 1, 3)] += 1
        previous = cycle
    return {"reads": reads, "writes": writes, "addresses": len(set(by_cycle.values())),
            "idle_cycles_between_edges": {"0": gaps[0], "1": gaps[1], "2": gaps[2], "3 or more": gaps[3]}}


def check(banks, macros, traces, expected):
    """Problems found in the counts, as sentences."""
    problems = []
    edges_expected, readout_expected, clears = expected
    for bank, values in sorted(banks.items()):
        lane = int(re.search(r"\[(\d+)\]", bank).group(1))
        trace = traces.get(bank, [])
        prediction = predict(trace)
        if len(trace) != values["edges"]:
            problems.append(f"{bank}: {len(trace)} edges traced, {values['edges']} counted")
        if edges_expected and values["edges"] != edges_expected[lane]:
            problems.append(f"{bank}: {values['edges']} edges entered, LANE_EDGES[{lane}] reads {edges_expected[lane]}")
        if values["update_edges"] != values["edges"]:
            problems.append(f"{bank}: {values['edges']} edges entered, {values['update_edges']} reached the write")
        for half in ("u_lo", "u_hi"):
            name = f"{bank}.{half}"
            counts = macros.get(name)
            if counts is None:
                problems.append(f"{name}: no count")
                continue
            if counts["b_edges"] != values["cycles"] or counts["a_edges"] != values["cycles"]:
                problems.append(f"{name}: {counts['a_edges']} and {counts['b_edges']} port clock edges, "
                                f"{values['cycles']} bank cycles")
            for field in ("other_reads", "port_b_writes", "b_idle", "other_writes", "port_a_reads", "a_idle"):
                if counts[field]:
                    problems.append(f"{name}: {counts[field]} {field.replace('_', ' ')}, which no cause explains")
            if counts["edge_reads"] + values["read_skips"] != values["edges"]:
                problems.append(f"{name}: edge reads {counts['edge_reads']} + read skips {values['read_skips']} "
                                f"!= {values['edges']} edges entering the bank")
            if counts["edge_writes"] + values["write_skips"] != values["edges"]:
                problems.append(f"{name}: edge writes {counts['edge_writes']} + write skips "
                                f"{values['write_skips']} != {values['edges']} edges entering the bank")
            if counts["edge_reads"] != prediction["reads"] or counts["edge_writes"] != prediction["writes"]:
                problems.append(f"{name}: {counts['edge_reads']} edge reads and {counts['edge_writes']} edge writes, "
                                f"the skip rules give {prediction['reads']} and {prediction['writes']}")
            if counts["readout_reads"] != readout_expected.get(lane, 0):
                problems.append(f"{name}: {counts['readout_reads']} readout reads, the case reads "
                                f"{readout_expected.get(lane, 0)} entries of lane {lane}")
            if counts["clear_writes"] != 256 * clears:
                problems.append(f"{name}: {counts['clear_writes']} CLEAR writes for {clears} CLEAR commands")
    return problems


def report(arguments, period, banks, macros, traces):
    lines = [f"Statistics SRAM accesses by cause, bench case {arguments.test} on the RTL, seed {arguments.seed}, "
             f"core period {period:g} ns (written by scripts/sram_access_count.py)", ""]
    header = ["macro", "edges", "edge reads", "readout reads", "update reads", "read skips", "predicted reads",
              "CLEAR writes", "edge writes", "write skips", "predicted writes", "port A / B total"]
    rows = []
    for name, counts in sorted(macros.items()):
        bank = name.rsplit(".", 1)[0]
        values = banks[bank]
        prediction = predict(traces.get(bank, []))
        reads = counts["edge_reads"] + counts["readout_reads"] + counts["update_reads"] + counts["other_reads"]
        writes = counts["clear_writes"] + counts["edge_writes"] + counts["other_writes"]
        rows.append([name, values["edges"], counts["edge_reads"], counts["readout_reads"], counts["update_reads"],
                     values["read_skips"], prediction["reads"], counts["clear_writes"], counts["edge_writes"],
                     values["write_skips"], prediction["writes"], f"{writes} / {reads}"])
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(v).ljust(w) for v, w in zip(row, widths)) for row in rows]
    lines += [rule, ""]
    for bank in sorted(banks):
        prediction = predict(traces.get(bank, []))
        gaps = prediction["idle_cycles_between_edges"]
        lines.append(f"{bank}: {banks[bank]['edges']} edges on {prediction['addresses']} address(es) in "
                     f"{banks[bank]['cycles']} cycles; idle cycles between successive edges: none {gaps['0']}, "
                     f"one {gaps['1']}, two {gaps['2']}, three or more {gaps['3 or more']}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="folder of the design and its bench, such as an export of a commit")
    parser.add_argument("--work", required=True, help="build and log folder")
    parser.add_argument("--test", default="workload", help="bench case")
    parser.add_argument("--enable-level", type=int, choices=(0, 1), default=1,
                        help="level at which the monitor takes a macro enable as active (the kit's is 1)")
    parser.add_argument("--seed", type=int, default=1,
                        help="simulator seed, which sets the start values and so the clocks' phase (sign-off takes 1)")
    parser.add_argument("--no-build", action="store_true", help="run the simulation already built in --work")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the build and for the run")
    parser.add_argument("--json", help="file for the counts, for scripts/power_breakdown.py --accesses")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()

    try:
        arguments.root = os.path.abspath(arguments.root)
        arguments.work = os.path.abspath(arguments.work)
        design = json.load(open(os.path.join(arguments.root, "design.json")))
        period = float(design["clocks"][0]["period_ns"])
        if arguments.no_build:
            binary = os.path.join(arguments.work, "obj", f"V{design['bench']['top']}")
            if not os.path.exists(binary):
                raise Failure(f"no simulation built at {binary}")
        else:
            binary = build(arguments, design)
        text, log = simulate(arguments, binary, period)
        banks, macros, traces = parse_run(text)
        lanes = len(banks)
        case = os.path.join(arguments.root, "tests", "cases", f"{arguments.test}.case")
        expected = case_expectations(case, lanes)
        if expected[0] is None and arguments.test == "workload":
            raise Failure(f"{case} does not read each lane's edge counter once after a single CLEAR")
        problems = check(banks, macros, traces, expected)
    except Failure as failure:
        print(f"FAIL {CHECK}: {failure}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        print(f"FAIL {CHECK}: {type(error).__name__}: {error}")
        return 1

    text = report(arguments, period, banks, macros, traces)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text)
    if problems:
        print(f"FAIL {CHECK}: {len(problems)} problems, first: " + "; ".join(problems[:3]) + f" (log {log})")
        return 1

    # Counts are written only once they pass, so that the power breakdown never takes a rejected count.
    if arguments.json:
        summary = {"generated_by": "scripts/sram_access_count.py", "test": arguments.test, "seed": arguments.seed,
                   "period_ns": period, "enable_level": arguments.enable_level,
                   "cycles": next(iter(banks.values()))["cycles"],
                   "banks": {bank: dict(values, **predict(traces.get(bank, []))) for bank, values in banks.items()},
                   "macros": macros}
        with open(arguments.json, "w") as handle:
            json.dump(summary, handle, indent=1, sort_keys=True)

    first = macros[sorted(macros)[0]]
    lane_note = ""
    if not expected[0]:
        lane_note = " (LANE_EDGES not compared: the case clears or reads the counters more than once)"
    print(f"PASS {CHECK}: {len(macros)} macros, case {arguments.test}; {sorted(macros)[0]} took "
          f"{first['edge_reads']} edge, {first['readout_reads']} readout and {first['update_reads']} update reads, "
          f"{first['clear_writes']} CLEAR and {first['edge_writes']} edge writes, as the skip rules and the case "
          f"predict{lane_note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
