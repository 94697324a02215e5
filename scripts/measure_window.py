#!/usr/bin/env python3
"""Measuring window of a bench run on the RTL: the span of one stream inside one START to STOP."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tomllib

KIT_MODELS = ("sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
              "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "sg13g2_stdcell/verilog/sg13g2_udp.v",
              "sg13g2_stdcell/verilog/sg13g2_stdcell.v")

# The monitor is bound into the level's top and reads its ports and the nets of measuring, lane_valid and
# result_valid, so it sees the RTL exactly as the bench drives it. Its lane count is the top's own LANES.
# A stream ends only after more than MAX_GAP rd_clk edges without rc_valid, so that a paced stream (a
# word on every other cycle at 8x on two lanes) stays one stream. The shortest and longest step between
# its words show whether the pacing is even.
MONITOR = """`timescale 1ns/1ps

module measure_window_monitor #(
    parameter int LANES = 4,
    parameter int MAX_GAP = 0
) (
    input logic             rd_clk,
    input logic             core_clk,
    input logic             rc_valid,
    input logic             measuring,
    input logic [LANES-1:0] lane_valid,
    input logic [LANES-1:0] result_valid
);

    bit     in_segment = 1'b0;
    longint segment_words = 0;
    int     segment_idle = 0;
    real    segment_first_ns;
    real    segment_last_ns;
    real    segment_min_step_ns;
    real    segment_max_step_ns;
    longint lane_edges = 0;
    real    lane_first_ns = -1;
    real    lane_last_ns = -1;
    longint bank_edges = 0;
    real    bank_first_ns = -1;
    real    bank_last_ns = -1;

    function automatic void show_segment();
        $display("MEASURE stream %0.3f %0.3f %0d %0.3f %0.3f", segment_first_ns, segment_last_ns, segment_words,
                 segment_min_step_ns, segment_max_step_ns);
    endfunction

    always @(posedge rd_clk) begin
        if (rc_valid === 1'b1) begin
            if (!in_segment) begin
                in_segment = 1'b1;
                segment_words = 0;
                segment_first_ns = $realtime;
                segment_min_step_ns = 0;
                segment_max_step_ns = 0;
            end else begin
                if (segment_words == 1 || $realtime - segment_last_ns < segment_min_step_ns)
                    segment_min_step_ns = $realtime - segment_last_ns;
                if ($realtime - segment_last_ns > segment_max_step_ns)
                    segment_max_step_ns = $realtime - segment_last_ns;
            end
            segment_words++;
            segment_last_ns = $realtime;
            segment_idle = 0;
        end else if (in_segment) begin
            segment_idle++;
            if (segment_idle > MAX_GAP) begin
                in_segment = 1'b0;
                show_segment();
            end
        end
    end

    always @(posedge measuring) $display("MEASURE rise %0.3f", $realtime);
    always @(negedge measuring) if (!$isunknown(measuring)) $display("MEASURE fall %0.3f", $realtime);

    always @(posedge core_clk) begin
        if (|lane_valid) begin
            if (lane_edges == 0) lane_first_ns = $realtime;
            lane_edges += $countones(lane_valid);
            lane_last_ns = $realtime;
        end
        if (|result_valid) begin
            if (bank_edges == 0) bank_first_ns = $realtime;
            bank_edges += $countones(result_valid);
            bank_last_ns = $realtime;
        end
    end

    final begin
        if (in_segment)
            show_segment();
        $display("MEASURE lanes %0.3f %0.3f %0d %0d", lane_first_ns, lane_last_ns, lane_edges, LANES);
        $display("MEASURE banks %0.3f %0.3f %0d", bank_first_ns, bank_last_ns, bank_edges);
        $display("MEASURE end %0.3f", $realtime);
    end

endmodule

bind TOP measure_window_monitor #(.LANES(LANES), .MAX_GAP(GAP)) u_measure_window_monitor (.*);
"""


class Failure(Exception):
    pass


def build(arguments, design):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, model) for model in KIT_MODELS]
    for path in models:
        if not os.path.exists(path):
            raise Failure(f"no kit model {path}")
    os.makedirs(arguments.work, exist_ok=True)
    monitor = os.path.join(arguments.work, "measure_window_monitor.sv")
    with open(monitor, "w") as handle:
        handle.write(MONITOR.replace("bind TOP ", f"bind {design['top']} ")
                     .replace(".MAX_GAP(GAP)", f".MAX_GAP({arguments.stream_gap})"))
    sources = [os.path.join(arguments.root, path) for path in design["files"] + design["bench"]["files"]]
    sources += [monitor] + models
    objects = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "-j", str(arguments.jobs), "--Mdir", objects]
    command += [f"-I{os.path.join(arguments.root, folder)}" for folder in design.get("inc") or []] + sources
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


def bench_plusargs(design, test):
    """The design's bench run of the test, else its first run with the test put in, as sign-off would run it."""
    runs = [entry.split() for entry in design["bench"]["plusargs"]]
    for words in runs:
        if f"+test={test}" in words:
            return words
    if not runs:
        return [f"+test={test}"]
    return [word for word in runs[0] if not word.startswith("+test=")] + [f"+test={test}"]


def simulate(arguments, binary, period, plusargs):
    command = [binary] + plusargs + [f"+period_ns={period:g}"]
    log = os.path.join(arguments.work, f"{arguments.test}_{period:g}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout,
                                    cwd=arguments.root)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Failure(f"the run at {period:g} ns did not finish: {error}")
    text = open(log).read()
    if result.returncode != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise Failure(f"bench case {arguments.test} did not pass at {period:g} ns (exit {result.returncode}, "
                      f"log {log})")
    return text, log


def parse_run(text):
    run = {"rise": [], "fall": [], "stream": [], "lanes": None, "banks": None, "end": None}
    for line in text.splitlines():
        if not line.startswith("MEASURE "):
            continue
        words = line.split()[1:]
        try:
            if words[0] in ("rise", "fall") and len(words) == 2:
                run[words[0]].append(float(words[1]))
            elif words[0] == "stream" and len(words) == 6:
                run["stream"].append((float(words[1]), float(words[2]), int(words[3]), float(words[4]),
                                      float(words[5])))
            elif words[0] == "lanes" and len(words) == 5:
                run["lanes"] = (float(words[1]), float(words[2]), int(words[3]))
                run["lane_count"] = int(words[4])
            elif words[0] == "banks" and len(words) == 4:
                run["banks"] = (float(words[1]), float(words[2]), int(words[3]))
            elif words[0] == "end" and len(words) == 2:
                run["end"] = float(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Failure(f"monitor line does not parse: {line}")
    if run["end"] is None or run["lanes"] is None or run["banks"] is None:
        raise Failure("the monitor's closing lines are missing")
    return run


def window(run, guard, period, rd_period):
    """The stream span inside the one measurement, less the guard at each end, in whole ns."""
    if not run["rise"]:
        raise Failure("measuring never rises")
    if len(run["rise"]) != 1 or len(run["fall"]) > 1:
        raise Failure(f"{len(run['rise'])} rises and {len(run['fall'])} falls of measuring, not one measurement")
    rise = run["rise"][0]
    fall = run["fall"][0] if run["fall"] else run["end"]
    if fall <= rise:
        raise Failure(f"measuring falls at {fall:.3f} ns, before it rises at {rise:.3f} ns")
    if not run["stream"]:
        raise Failure("no rc_valid word in the run")
    measured = [segment for segment in run["stream"] if segment[1] > rise and segment[0] < fall]
    if len(measured) != 1:
        raise Failure(f"{len(measured)} streams while measuring ({rise:.3f} to {fall:.3f} ns), not one")
    first, last, words, shortest, longest = measured[0]
    if first < rise or last > fall:
        raise Failure(f"the stream ({first:.3f} to {last:.3f} ns) is not inside the measurement "
                      f"({rise:.3f} to {fall:.3f} ns)")
    if words < 2:
        raise Failure(f"the stream at {first:.3f} ns is one word")
    cycles = round(longest / rd_period)
    if longest - shortest > 1e-3 or cycles < 1 or abs(longest - cycles * rd_period) > 1e-3:
        raise Failure(f"{words} words from {first:.3f} to {last:.3f} ns are not evenly paced in rd_clk cycles "
                      f"(steps of {shortest:.3f} to {longest:.3f} ns)")
    bank_first, bank_last, bank_edges = run["banks"]
    if bank_edges == 0:
        raise Failure("no edge reached a bank")
    if bank_first - first > guard or bank_last > fall:
        raise Failure(f"edges enter the banks {bank_first - first:.3f} ns after the first word, over the "
                      f"{guard:g} ns guard, or after measuring falls")
    start = math.ceil(first + guard)
    stop = math.floor(last - guard)
    if stop - start < 100 * period:
        raise Failure(f"the window {start} to {stop} ns is under 100 core cycles")
    return rise, fall, (first, last, words, cycles), start, stop


def configured_window(path):
    """The test, the plusargs if it gives them, and the numeric window of a sign-off configuration's [power]
    table."""
    with open(path, "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    window = []
    for key in ("from_ns", "to_ns"):
        value = power.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"{path}: [power] {key} is {value!r}, not a time in ns")
        window.append(float(value))
    workload = power.get("workload", "")
    match = re.search(r"(?:^|\s|\+|,)test=([^\s,]+)", workload)
    if not match:
        raise Failure(f"{path}: [power] workload names no test")
    plusargs = [word for word in workload.split() if word.startswith("+")]
    return match.group(1), plusargs, window


def check_configured(run, window, period):
    """A configured window must lie where edges enter the banks and words still arrive, with measuring high."""
    start, stop = window
    rise = run["rise"][0]
    fall = run["fall"][0] if run["fall"] else run["end"]
    last = [segment for segment in run["stream"] if segment[1] > rise and segment[0] < fall][0][1]
    bank_first = run["banks"][0]
    if start >= stop:
        raise Failure(f"the configured window {start:g} to {stop:g} ns is empty")
    if start < max(bank_first, rise) or stop > min(last, fall):
        raise Failure(f"at {period:g} ns the configured window {start:g} to {stop:g} ns is not inside the measured "
                      f"stream, from the first edge into a bank at {bank_first:.3f} ns to the last word at "
                      f"{last:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="gives the sources and the bench")
    parser.add_argument("--root", default=".", help="project root that the bench runs from")
    parser.add_argument("--work", required=True, help="build folder of its own")
    parser.add_argument("--test", help="bench case; default: the configuration's, else workload")
    parser.add_argument("--period", type=float, action="append", help="core period in ns; default: the first "
                                                                       "clock's in the design file")
    parser.add_argument("--config", help="sign-off configuration whose [power] window is checked against the run")
    parser.add_argument("--guard-ns", type=float, default=200.0, help="margin inside each end of the stream")
    parser.add_argument("--stream-gap", type=int, default=4, help="rd_clk cycles without a word that a paced "
                                                                  "stream may leave between its words")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the build and for each run")
    arguments = parser.parse_args()
    name = "measure_window"

    try:
        configured = None
        plusargs = []
        if arguments.config:
            test, plusargs, configured = configured_window(arguments.config)
            if arguments.test and arguments.test != test:
                plusargs = []
            arguments.test = arguments.test or test
        arguments.test = arguments.test or "workload"
        name = f"measure_window ({arguments.test})"
        design = json.load(open(os.path.join(arguments.root, arguments.design)))
        plusargs = plusargs or bench_plusargs(design, arguments.test)
        rd_period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "rd_clk")
        periods = arguments.period or [float(design["clocks"][0]["period_ns"])]
        binary = build(arguments, design)
        rows = []
        for period in periods:
            text, log = simulate(arguments, binary, period, plusargs)
            run = parse_run(text)
            rise, fall, (first, last, words, cycles), start, stop = window(run, arguments.guard_ns, period,
                                                                           rd_period)
            lane_first, lane_last, lane_edges = run["lanes"]
            bank_first, bank_last, bank_edges = run["banks"]
            rows.append(f"period {period:g} ns ({' '.join(plusargs)}): measuring {rise:.3f} to {fall:.3f} ns; "
                        f"stream {words} words, one every {cycles} rd_clk cycles, first {first:.3f} ns, last "
                        f"{last:.3f} ns; {run['lane_count']} lanes, lane edges {lane_edges} from "
                        f"{lane_first:.3f} to {lane_last:.3f} ns; bank edges {bank_edges} from {bank_first:.3f} "
                        f"to {bank_last:.3f} ns; run ends {run['end']:.3f} ns; window from_ns = {start}, "
                        f"to_ns = {stop} ({stop - start} ns, guard {arguments.guard_ns:g} ns); log {log}")
            if configured:
                check_configured(run, configured, period)
                rows.append(f"period {period:g} ns: the window of {arguments.config}, {configured[0]:g} to "
                            f"{configured[1]:g} ns, lies inside the measured stream")
    except (OSError, ValueError, KeyError, TypeError, StopIteration, tomllib.TOMLDecodeError, Failure) as error:
        print(f"FAIL {name}: {error}")
        return 1
    for row in rows:
        print(row)
    print(f"PASS {name}: window found at {', '.join(f'{period:g}' for period in periods)} ns"
          + (f", {arguments.config} inside it" if configured else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
