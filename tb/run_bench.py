#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

DEFAULT_PERIOD_NS = 5.882


def bench_runs(design):
    """The plusargs of each run and the core period, as design.json gives them."""
    table = json.loads(Path(design).read_text())
    runs = table["bench"]["plusargs"]
    clocks = table.get("clocks") or []
    period = clocks[0].get("period_ns") if clocks else None
    return [run if isinstance(run, str) else run["plusargs"] for run in runs], period or DEFAULT_PERIOD_NS


def run_name(plusargs):
    return re.sub(r"[^\w.,=+-]", "_", ",".join(word.lstrip("+") for word in shlex.split(plusargs)))


def verdict(output, returncode):
    """Why a run failed, or None. Only the bench's own last line passes it."""
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    lines = [line for line in lines if not re.match(r"- |FIGURE ", line)]
    if "BENCH FAIL" in output:
        return next(line for line in lines if "BENCH FAIL" in line)
    if returncode != 0:
        return f"exit code {returncode}"
    if not lines or lines[-1] != "BENCH PASS":
        return "last line is " + (repr(lines[-1]) if lines else "missing")
    return None


def run_one(command, plusargs, period, logs):
    name = run_name(plusargs)
    argv = command + shlex.split(plusargs) + [f"+period_ns={period:g}"]
    start = time.monotonic()
    done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    seconds = time.monotonic() - start
    log = logs / f"{name}.log"
    log.write_text(" ".join(shlex.quote(word) for word in argv) + "\n" + done.stdout)
    figures = re.findall(r"^FIGURE .*$", done.stdout, re.M)
    return name, verdict(done.stdout, done.returncode), seconds, figures, log


def main():
    parser = argparse.ArgumentParser(description="Runs the testbench once for each run and reads its verdict.")
    parser.add_argument("--design", help="design.json, whose first clock gives the core period")
    parser.add_argument("--design-runs", action="store_true", help="run every bench plusargs entry of design.json")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one more run")
    parser.add_argument("--period", type=float, help="core period in ns, added last as +period_ns")
    parser.add_argument("--logs", required=True, help="folder for one log a run")
    parser.add_argument("--jobs", type=int, default=1, help="runs side by side")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the simulation command")
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    runs, period = bench_runs(args.design) if args.design else ([], DEFAULT_PERIOD_NS)
    runs = (runs if args.design_runs else []) + args.run
    period = args.period or period
    if not command or not runs:
        parser.error("needs a command and at least one run")
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_one(command, plusargs, period, logs), runs))

    failed = 0
    total = 0.0
    for name, reason, seconds, figures, log in results:
        total += seconds
        print(f"{name:32s} {'PASS' if reason is None else 'FAIL':5s} {seconds:8.2f} s  {log}")
        for figure in figures:
            print(f"{'':32s} {figure}")
        if reason is not None:
            failed += 1
            print(f"{'':32s} {reason}")
    print(f"runs took {total:.2f} s together")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
