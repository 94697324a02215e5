#!/usr/bin/env python3
"""Runs the bench on mutants of chosen RTL lines and checks that each ends as its list expects.

Sign-off's mutant check draws its own mutants and offers no way to ask for given lines. This script
covers the lines that a list names (tb/line_mutants.json, tb/power_mutants.json): for each mutant it
copies the RTL into a folder of its own, makes the listed edits, builds the bench there with
tb/bench.mk's Verilator rule and runs the mutant's own bench runs, or the list's where it names none.
The unchanged copy is built and run first on every run that the list uses and must pass, so that a
failing build or bench is never counted as a kill. A mutant is killed when a run fails. A mutant marked
"equivalent" (power only) or "survivor" (a function change that the bench does not see) must pass every
one of its runs, and the report gives the list's reason. A build that fails, an edit whose old text is
not found exactly once, a plain mutant that passes and a marked one that fails all fail the check.
"""
import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Report state of each expectation, by bench verdict
STATES = {
    "killed": {"fail": "killed", "pass": "SURVIVED"},
    "equivalent": {"fail": "KILLED", "pass": "equivalent"},
    "survivor": {"fail": "KILLED", "pass": "survivor"},
}


class MutantError(Exception):
    pass


def design_files(design):
    return json.loads(Path(design).read_text())["files"]


def expectation(mutant):
    """'killed', 'equivalent' or 'survivor', and the text that the report gives with it."""
    marks = [mark for mark in ("equivalent", "survivor") if mark in mutant]
    if len(marks) > 1:
        raise MutantError(f"{mutant['name']} is marked both equivalent and survivor")
    if not marks:
        return "killed", mutant.get("why", "")
    reason = mutant[marks[0]]
    if not isinstance(reason, str) or not reason.strip():
        raise MutantError(f"{mutant['name']}: a mutant marked {marks[0]} needs the reason as its value")
    return marks[0], f"{mutant.get('why', '')}; {marks[0]}: {reason}"


def mutant_runs(mutant, runs):
    """The mutant's own bench runs, or the list's."""
    own = mutant.get("runs", runs)
    if not isinstance(own, list) or not own or not all(isinstance(run, str) and run for run in own):
        raise MutantError(f"{mutant['name']}: runs must be a list of plusargs")
    return own


def make_copy(folder, files, edits):
    """Copies the design's files under folder and applies the edits; returns the copied paths."""
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for name in files:
        target = folder / "src" / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)
        copies.append(target)
    for edit in edits:
        target = folder / "src" / edit["file"]
        if edit["file"] not in files:
            raise MutantError(f"{edit['file']} is not a design file")
        text = target.read_text()
        count = text.count(edit["old"])
        if count != 1:
            raise MutantError(f"{edit['file']}: the old text occurs {count} times, not once: {edit['old']!r}")
        target.write_text(text.replace(edit["old"], edit["new"]))
    return copies


def build_and_run(name, edits, files, runs, args):
    """'pass' or 'fail' of the bench on one copy, or raises MutantError when it cannot be judged."""
    folder = Path(args.work) / name
    copies = make_copy(folder, files, edits)
    binary = folder / "verilator" / "obj" / f"V{args.bench_top}"
    build = subprocess.run(
        [args.make, "--no-print-directory", f"TB_BUILD={folder}", f"TB_DESIGN_FILES={' '.join(map(str, copies))}",
         f"TB_JOBS={args.build_jobs}", str(binary)],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    (folder / "make.log").write_text(build.stdout)
    if build.returncode != 0 or not binary.exists():
        raise MutantError(f"the bench did not build (see {folder / 'make.log'})")
    command = [sys.executable, "tb/run_bench.py", "--design", args.design, "--logs", str(folder / "runs")]
    for run in runs:
        command += ["--run", run]
    bench = subprocess.run(command + ["--", str(binary)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                           text=True, errors="replace")
    (folder / "bench.log").write_text(bench.stdout)
    summary = [line for line in bench.stdout.splitlines() if line.endswith(" failed")]
    if not summary:
        raise MutantError(f"the bench runner gave no verdict (see {folder / 'bench.log'})")
    failed = [line.split()[0] for line in bench.stdout.splitlines()
              if not line.startswith(" ") and line.split()[1:2] == ["FAIL"]]
    if failed:
        summary.append(f"{summary.pop()} ({' '.join(failed)})")
    return ("pass" if bench.returncode == 0 else "fail"), summary[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", default="tb/line_mutants.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/line_mutants")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", type=int, default=2, help="mutants built and run side by side")
    parser.add_argument("--build-jobs", type=int, default=4, help="threads of each build")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        table = json.loads(Path(args.mutants).read_text())
        runs = table["runs"]
        mutants = table["mutants"]
        files = design_files(args.design)
        args.bench_top = json.loads(Path(args.design).read_text())["bench"]["top"]
        if not runs or not mutants:
            raise MutantError("the list names no run or no mutant")
        names = [mutant["name"] for mutant in mutants]
        if len(set(names)) != len(names) or "unchanged" in names:
            raise MutantError("mutant names must be unique and not 'unchanged'")
        expected = {mutant["name"]: expectation(mutant) for mutant in mutants}
        own_runs = {mutant["name"]: mutant_runs(mutant, runs) for mutant in mutants}
    except (OSError, ValueError, KeyError, TypeError, MutantError) as error:
        print(f"FAIL line_mutants: cannot read {args.mutants}: {error}")
        return 1

    # The unchanged design takes every run that some mutant takes.
    all_runs = list(dict.fromkeys(runs + [run for name in names for run in own_runs[name]]))
    width = max(len(name) for name in names + ["unchanged"])
    lines = [f"Mutants of {args.mutants}, bench runs {' '.join(runs)} unless a mutant names its own", ""]
    faults = []
    counts = dict.fromkeys(STATES, 0)
    start = time.monotonic()
    try:
        verdict, summary = build_and_run("unchanged", [], files, all_runs, args)
    except MutantError as error:
        verdict, summary = "error", str(error)
    lines.append(f"{'unchanged':{width}s} {verdict:10s} {summary}")
    if verdict != "pass":
        faults.append("the unchanged design does not pass the bench")
    else:
        def judge(mutant):
            begin = time.monotonic()
            try:
                verdict, summary = build_and_run(mutant["name"], mutant["edits"], files, own_runs[mutant["name"]],
                                                 args)
            except (MutantError, KeyError, TypeError) as error:
                verdict, summary = "error", str(error)
            return mutant, verdict, summary, time.monotonic() - begin

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(judge, mutants))
        for mutant, verdict, summary, seconds in results:
            name = mutant["name"]
            mark, text = expected[name]
            state = STATES[mark].get(verdict, "ERROR")
            lines.append(f"{name:{width}s} {state:10s} {summary}, {seconds:.0f} s  ({text})")
            if verdict == "error":
                faults.append(f"{name} could not be judged")
            elif state == "SURVIVED":
                faults.append(f"{name} survived")
            elif state == "KILLED":
                faults.append(f"{name} is listed as {mark} but the bench fails on it")
            else:
                counts[mark] += 1

    tally = (f"{counts['killed']} killed, {counts['equivalent']} equivalent and {counts['survivor']} listed "
             f"survivors of {len(mutants)} mutants")
    if faults:
        verdict = f"FAIL line_mutants: {'; '.join(faults)}; {tally}"
    else:
        verdict = f"PASS line_mutants: {tally}, the unchanged design passes"
    lines += ["", verdict, f"took {time.monotonic() - start:.0f} s"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
