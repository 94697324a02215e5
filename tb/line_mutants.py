#!/usr/bin/env python3
"""Runs the bench on mutants of chosen RTL lines, each of which it must fail.

Sign-off's mutant check draws its own mutants and offers no way to ask for given lines. This script
covers the lines that a list names (tb/line_mutants.json): for each mutant it copies the RTL into a
folder of its own, makes the listed edits, builds the bench there with tb/bench.mk's Verilator rule and
runs the list's bench runs. The unchanged copy is built and run first and must pass, so that a failing
build or bench is never counted as a kill. A mutant is killed when a run fails; a build that fails, an
edit whose old text is not found exactly once, and a mutant that passes every run all fail the check.
"""
import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
from pathlib import Path


class MutantError(Exception):
    pass


def design_files(design):
    return json.loads(Path(design).read_text())["files"]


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
    except (OSError, ValueError, KeyError, TypeError, MutantError) as error:
        print(f"FAIL line_mutants: cannot read {args.mutants}: {error}")
        return 1

    lines = [f"Mutants of {args.mutants}, bench runs {' '.join(runs)}", ""]
    faults = []
    try:
        verdict, summary = build_and_run("unchanged", [], files, runs, args)
    except MutantError as error:
        verdict, summary = "error", str(error)
    lines.append(f"{'unchanged':16s} {verdict:8s} {summary}")
    if verdict != "pass":
        faults.append("the unchanged design does not pass the bench")
    else:
        def judge(mutant):
            try:
                return mutant, *build_and_run(mutant["name"], mutant["edits"], files, runs, args)
            except (MutantError, KeyError, TypeError) as error:
                return mutant, "error", str(error)

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(judge, mutants))
        for mutant, verdict, summary in results:
            state = {"fail": "killed", "pass": "SURVIVED", "error": "ERROR"}[verdict]
            lines.append(f"{mutant['name']:16s} {state:8s} {summary}  ({mutant.get('why', '')})")
            if verdict == "pass":
                faults.append(f"{mutant['name']} survived")
            elif verdict == "error":
                faults.append(f"{mutant['name']} could not be judged")

    killed = sum(1 for line in lines if " killed " in line)
    if faults:
        verdict = f"FAIL line_mutants: {'; '.join(faults)}; {killed} of {len(mutants)} killed"
    else:
        verdict = f"PASS line_mutants: {killed} of {len(mutants)} mutants killed, the unchanged design passes"
    lines += ["", verdict]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
