#!/usr/bin/env python3
"""Runs the bench on mutants of chosen RTL lines and checks that each ends as its list expects.

Sign-off's mutant check draws its own mutants and offers no way to ask for given lines. This script
covers the lines that a list names (tb/line_mutants.json, tb/power_mutants.json): for each mutant it
copies the RTL into a folder of its own, makes the listed edits, builds the bench there with
tb/bench.mk's Verilator rule and runs the mutant's own bench runs, or the list's where it names none.
The unchanged copy is built and run first on every run that the list uses and must pass, so that a
failing build or bench is never counted as a kill. A mutant is killed when a run fails. A mutant marked
"equivalent" (power only) or "survivor" (a function change that the bench does not see) must pass every
one of its runs, and the report gives the list's reason. Each copy is also elaborated on its own: a
mutant whose elaborated design equals the unchanged one is not built at the level (its lines lie in a
generate branch that the level leaves out), is not run, and must be marked "not_built". A level other
than the four-lane one takes its runs from its own case folder, and the marks and edits that the mutant
gives under "levels". The two-lane top is a generated copy of the four-lane one, so an edit of the top
names the level's own top file there. A build that fails, an edit whose old text is not found exactly
once, a plain mutant that passes, a marked one that fails, a wrong "not_built" mark, a run without a case at the level and a
list that the bench judges no mutant of all fail the check.
"""
import argparse
import concurrent.futures
import json
import re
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
    "not_built": {"not built": "not built"},
}
MARKS = ("equivalent", "survivor", "not_built")


class MutantError(Exception):
    pass


def design_files(design):
    return json.loads(Path(design).read_text())["files"]


def level_entry(mutant, level):
    """The mutant's keys at the level: its own, with those under levels.LEVEL in place of them."""
    entry = {key: value for key, value in mutant.items() if key != "levels"}
    override = mutant.get("levels", {}).get(level)
    if override is None:
        return entry
    if not isinstance(override, dict):
        raise MutantError(f"{mutant['name']}: levels.{level} must be a table")
    if any(key in override for key in MARKS + ("killed",)):
        for mark in MARKS:
            entry.pop(mark, None)
    entry.update({key: value for key, value in override.items() if key != "killed"})
    if "killed" in override:
        entry["killed_here"] = override["killed"]
    return entry


def expectation(entry):
    """'killed', 'equivalent', 'survivor' or 'not_built', and the text that the report gives with it."""
    marks = [mark for mark in MARKS if mark in entry]
    if len(marks) > 1 or (marks and "killed_here" in entry):
        raise MutantError(f"{entry['name']} has more than one mark")
    if not marks:
        return "killed", entry.get("why", "")
    reason = entry[marks[0]]
    if not isinstance(reason, str) or not reason.strip():
        raise MutantError(f"{entry['name']}: a mutant marked {marks[0]} needs the reason as its value")
    return marks[0], f"{entry.get('why', '')}; {marks[0].replace('_', ' ')}: {reason}"


def level_run(run, cases, name):
    """A run of the list as the level's bench takes it: from the level's case folder where it has one."""
    if not cases:
        return run
    words = run.split()
    tests = [word[len("+test="):] for word in words if word.startswith("+test=")]
    if any(word.startswith("+cases=") for word in words) or len(tests) != 1:
        raise MutantError(f"{name}: run {run!r} must name one +test= and no +cases=")
    if not (Path(cases) / f"{tests[0]}.case").is_file():
        raise MutantError(f"{name}: run {run!r} has no case in {cases}")
    return f"+cases={cases} {run}"


def mutant_runs(entry, runs, cases):
    """The mutant's own bench runs, or the list's, as the level takes them."""
    own = entry.get("runs", runs)
    if not isinstance(own, list) or not own or not all(isinstance(run, str) and run for run in own):
        raise MutantError(f"{entry['name']}: runs must be a list of plusargs")
    return [level_run(run, cases, entry["name"]) for run in own]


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


def make_target(folder, copies, target, log, args):
    build = subprocess.run(
        [args.make, "--no-print-directory", f"LEVEL={args.level}", f"TB_BUILD={folder}", f"TB_DESIGN_FILES={' '.join(map(str, copies))}",
         f"TB_JOBS={args.build_jobs}", str(target)],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, errors="replace")
    (folder / log).write_text(build.stdout)
    if build.returncode != 0 or not target.exists():
        raise MutantError(f"make {target.name} failed (see {folder / log})")


def elaborated(folder, copies, args):
    """The copy's elaborated design, without source locations, which an edit may shift."""
    tree = folder / "elaborated" / f"V{args.bench_top}.tree.json"
    make_target(folder, copies, tree, "elaborate.log", args)
    text = re.sub(r'"loc":"[^"]*",?', "", tree.read_text())
    if '"modulesp"' not in text:
        raise MutantError(f"{tree} holds no module")
    return text


def remove_builds(folder):
    """Drops a judged copy's simulator build and elaborated design, about 150 MB a mutant, and keeps its logs."""
    shutil.rmtree(folder / "verilator" / "obj", ignore_errors=True)
    for tree in (folder / "elaborated").glob("*.json"):
        tree.unlink()


def build_and_run(name, edits, files, runs, args, unchanged=None):
    """'pass' or 'fail' of the bench on one copy, 'not built' where the elaborated design equals the
    unchanged one, or raises MutantError when it cannot be judged. Returns the verdict, a summary and
    the elaborated design."""
    folder = Path(args.work) / name
    try:
        return judge_copy(folder, edits, files, runs, args, unchanged)
    finally:
        if not args.keep_builds:
            remove_builds(folder)


def judge_copy(folder, edits, files, runs, args, unchanged):
    copies = make_copy(folder, files, edits)
    tree = elaborated(folder, copies, args)
    if unchanged is not None and tree == unchanged:
        return "not built", "elaborated design equal to the unchanged one, not run", tree
    binary = folder / "verilator" / "obj" / f"V{args.bench_top}"
    make_target(folder, copies, binary, "make.log", args)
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
    return ("pass" if bench.returncode == 0 else "fail"), summary[-1], tree


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--mutants", default="tb/line_mutants.json")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/line_mutants")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", type=int, default=2, help="mutants built and run side by side")
    parser.add_argument("--build-jobs", type=int, default=4, help="threads of each build")
    parser.add_argument("--level", required=True, help="the level, named by its top module")
    parser.add_argument("--cases", help="the level's case folder, where it is not the bench's default")
    parser.add_argument("--keep-builds", action="store_true", help="keep each copy's build and elaborated design")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        table = json.loads(Path(args.mutants).read_text())
        list_runs = table.get("levels", {}).get(args.level, {}).get("runs", table["runs"])
        mutants = table["mutants"]
        files = design_files(args.design)
        args.bench_top = json.loads(Path(args.design).read_text())["bench"]["top"]
        if not list_runs or not mutants:
            raise MutantError("the list names no run or no mutant")
        names = [mutant["name"] for mutant in mutants]
        if len(set(names)) != len(names) or "unchanged" in names:
            raise MutantError("mutant names must be unique and not 'unchanged'")
        entries = {mutant["name"]: level_entry(mutant, args.level) for mutant in mutants}
        expected = {name: expectation(entries[name]) for name in names}
        runs = [level_run(run, args.cases, "the list") for run in list_runs]
        own_runs = {name: mutant_runs(entries[name], list_runs, args.cases) for name in names}
    except (OSError, ValueError, KeyError, TypeError, AttributeError, MutantError) as error:
        print(f"FAIL line_mutants: cannot read {args.mutants}: {error}")
        return 1

    # The unchanged design takes every run that some mutant takes.
    all_runs = list(dict.fromkeys(runs + [run for name in names for run in own_runs[name]]))
    width = max(len(name) for name in names + ["unchanged"])
    lines = [f"Mutants of {args.mutants} at {args.level}, bench runs {' '.join(runs)} unless a mutant names "
             f"its own", ""]
    faults = []
    counts = dict.fromkeys(STATES, 0)
    start = time.monotonic()
    try:
        base, summary, unchanged = build_and_run("unchanged", [], files, all_runs, args)
    except MutantError as error:
        base, summary = "error", str(error)
    lines.append(f"{'unchanged':{width}s} {base:10s} {summary}")
    if base != "pass":
        faults.append("the unchanged design does not pass the bench")
    else:
        def judge(mutant):
            begin = time.monotonic()
            try:
                verdict, summary, _ = build_and_run(mutant["name"], entries[mutant["name"]]["edits"], files,
                                                    own_runs[mutant["name"]], args, unchanged)
            except (MutantError, KeyError, TypeError) as error:
                verdict, summary = "error", str(error)
            return mutant, verdict, summary, time.monotonic() - begin

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(judge, mutants))
        for mutant, verdict, summary, seconds in results:
            name = mutant["name"]
            mark, text = expected[name]
            if verdict == "not built" and mark != "not_built":
                state = "NOT BUILT"
            elif verdict != "not built" and mark == "not_built" and verdict != "error":
                state = "BUILT"
            else:
                state = STATES[mark].get(verdict, "ERROR")
            lines.append(f"{name:{width}s} {state:10s} {summary}, {seconds:.0f} s  ({text})")
            if verdict == "error":
                faults.append(f"{name} could not be judged")
            elif state == "SURVIVED":
                faults.append(f"{name} survived")
            elif state == "KILLED":
                faults.append(f"{name} is listed as {mark} but the bench fails on it")
            elif state == "NOT BUILT":
                faults.append(f"{name} is listed as {mark} but is not built at {args.level}")
            elif state == "BUILT":
                faults.append(f"{name} is listed as not built but changes the elaborated design")
            else:
                counts[mark] += 1
        if counts["killed"] + counts["equivalent"] + counts["survivor"] == 0:
            faults.append(f"the bench judged no mutant at {args.level}")

    tally = (f"{counts['killed']} killed, {counts['equivalent']} equivalent, {counts['survivor']} listed "
             f"survivors and {counts['not_built']} not built at {args.level} of {len(mutants)} mutants")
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
