#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys

from check_floorplan import CheckError, number, read_chains, read_settings


def read_all_settings(paths):
    settings = {}
    for path in paths:
        settings.update(read_settings(path))
    return settings


def fail(message):
    print(f"FAIL scan_sim: {message}")
    return 1


def write_stimulus(path, chains, patterns, cycles):
    with open(path, "w") as stimulus:
        for cycle in range(cycles):
            bits = ["0"] * 16
            for chain in chains:
                pattern = patterns[chain["index"]]
                if cycle < len(pattern):
                    bits[15 - chain["index"]] = pattern[cycle]
            stimulus.write("".join(bits) + "\n")


def read_dump(path, cycles):
    if not os.path.exists(path):
        raise CheckError(f"the simulation wrote no dump at {path}")
    lines = [line.strip() for line in open(path) if line.strip()]
    if len(lines) != cycles + 1:
        raise CheckError(f"the dump has {len(lines)} lines, {cycles + 1} expected")
    for line_number, line in enumerate(lines, 1):
        if len(line) != 16 or any(bit not in "01xXzZ" for bit in line):
            raise CheckError(f"unread dump line {line_number}: {line[:40]}")
    return [line.lower() for line in lines]


def mismatches(outputs, pattern, delay):
    return sum(1 for bit, expected in enumerate(pattern) if outputs[bit + delay] != expected)


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--chains", required=True, help="scan chain map written by the stitch stage")
    parser.add_argument("--netlist", required=True, help="netlist under test, as named in the simulator's file list")
    parser.add_argument("--work", required=True, help="folder for the stimulus, dump and log")
    parser.add_argument("--margin", type=int, default=64, help="bits shifted beyond each chain's length")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--settings", action="append", required=True,
                        help="settings files in the order the flow reads them: the shared settings, then the level's")
    parser.add_argument("simulator", nargs=argparse.REMAINDER, help="-- then the simulator's command line")
    arguments = parser.parse_args()
    command = [word for word in arguments.simulator if word != "--"]
    if not command:
        return fail("no simulator command after --")

    try:
        if not os.path.exists(arguments.netlist):
            raise CheckError(f"no netlist at {arguments.netlist}")
        expected_count = int(number(read_all_settings(arguments.settings), "scan_chain_count"))
        chains = read_chains(arguments.chains)
    except (CheckError, OSError, ValueError) as error:
        return fail(str(error))
    if sorted(chain["index"] for chain in chains) != list(range(expected_count)) or expected_count > 16:
        return fail(f"the map holds chains {sorted(chain['index'] for chain in chains)}, "
                    f"not 0 to {expected_count - 1}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]) or chain["length"] < 1:
            return fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")

    # STIMULUS
    # Each chain gets its own random pattern of its length plus the margin, so a chain that is one flop
    # short or long, or crossed with another, shows as mismatches.
    generator = random.Random(arguments.seed)
    patterns = {}
    for chain in chains:
        length = chain["length"] + arguments.margin
        patterns[chain["index"]] = "".join(generator.choice("01") for _ in range(length))
    cycles = max(chain["length"] + len(patterns[chain["index"]]) for chain in chains)

    os.makedirs(arguments.work, exist_ok=True)
    stimulus_path = os.path.join(arguments.work, "stimulus.txt")
    dump_path = os.path.join(arguments.work, "scan_out.txt")
    log_path = os.path.join(arguments.work, "simulation.log")
    if os.path.exists(dump_path):
        os.remove(dump_path)
    write_stimulus(stimulus_path, chains, patterns, cycles)

    # SIMULATION
    command += [f"+stimulus={stimulus_path}", f"+dump={dump_path}", f"+cycles={cycles}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        return fail(f"the simulation ran past {arguments.timeout} s (log {log_path})")
    except OSError as error:
        return fail(f"the simulator did not start: {error}")
    if result.returncode != 0:
        tail = open(log_path).read().strip().splitlines()[-5:]
        print("\n".join(tail))
        return fail(f"the simulator exited with {result.returncode} (log {log_path})")
    try:
        dump = read_dump(dump_path, cycles)
    except CheckError as error:
        return fail(str(error))

    # COMPARISON
    # Line k of the dump holds scan_out after k rising edges, so bit n of a chain of length L must be
    # at its output on line n + L.
    failed = []
    compared = 0
    print(f"{'chain':>5}  {'domain':<6} {'flops':>5}  {'bits':>5}  {'wrong':>5}  delay")
    for chain in sorted(chains, key=lambda chain: chain["index"]):
        index = chain["index"]
        length = chain["length"]
        pattern = patterns[index]
        outputs = [line[15 - index] for line in dump]
        wrong = mismatches(outputs, pattern, length)
        compared += len(pattern)
        delay = str(length)
        if wrong:
            best = min(range(cycles + 1 - len(pattern)), key=lambda shift: mismatches(outputs, pattern, shift))
            best_wrong = mismatches(outputs, pattern, best)
            delay = f"{best} ({best_wrong} wrong there)" if best_wrong < len(pattern) // 4 else "not found"
            failed.append(f"chain {index} ({wrong} of {len(pattern)} bits wrong, pattern delay {delay})")
        print(f"{index:>5}  {chain['domain']:<6} {length:>5}  {len(pattern):>5}  {wrong:>5}  {delay}")

    flops = sum(chain["length"] for chain in chains)
    summary = (f"{len(chains)} chains, {flops} flops, {cycles} shift cycles, {compared} bits compared, "
               f"margin {arguments.margin}, netlist {arguments.netlist}")
    if failed:
        print(f"FAIL scan_sim: {summary}; " + "; ".join(failed[:4]))
        return 1
    print(f"PASS scan_sim: {summary}, every bit at its chain's length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
