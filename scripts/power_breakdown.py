#!/usr/bin/env python3
"""Power of the block by group and by unit, from sign-off's power report and activity."""

import argparse
import collections
import csv
import json
import re
import sys

UNITS = (
    ("input FIFO", r"u_fifo\."),
    ("delay line", r"u_delay\."),
    ("classifier", r"u_classifier\."),
    ("dispatch", r"u_dispatch\."),
    ("lane 0", r"g_lane\[0\]\.u_lane\."),
    ("lane 1", r"g_lane\[1\]\.u_lane\."),
    ("lane 2", r"g_lane\[2\]\.u_lane\."),
    ("lane 3", r"g_lane\[3\]\.u_lane\."),
    ("stats bank 0", r"g_lane\[0\]\.u_bank\."),
    ("stats bank 1", r"g_lane\[1\]\.u_bank\."),
    ("stats bank 2", r"g_lane\[2\]\.u_bank\."),
    ("stats bank 3", r"g_lane\[3\]\.u_bank\."),
    ("update", r"u_update\."),
    ("table port", r"u_table_port\."),
    ("edge timing tables", r"g_table\[\d\]\."),
    ("packet", r"u_packet\."),
)

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
ENABLE_PINS = {f"{port}_{pin}" for port in "AB" for pin in ("MEN", "WEN", "REN")}
ACCESS_STATES = {"write": ("MEN&WEN&!REN", "MEN&WEN&REN"), "read": ("MEN&!WEN&REN",)}  # first gives the energy


def read_instances(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"power_breakdown: {path} holds no instance")
    for row in rows:
        for key in ("internal_w", "switching_w", "leakage_w", "total_w"):
            row[key] = float(row[key])
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"power_breakdown: {path} holds no activity")
    return activity


def read_nets(def_path):
    """Each net's driver and loads and whether it is a clock net, and the net of each macro enable, from the DEF."""
    nets = []
    enable_nets = {}
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if in_nets and line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            head = text.split("+", 1)
            driver = None
            loads = []
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                if instance == "PIN":
                    continue
                instance = instance.replace("\\", "")
                if pin in OUTPUT_PINS:
                    driver = instance
                else:
                    loads.append(instance)
                if pin in ENABLE_PINS:
                    enable_nets[f"{instance}.{pin}"] = len(nets)
            nets.append((driver, loads, len(head) > 1 and "USE CLOCK" in head[1]))
    if not nets:
        sys.exit(f"power_breakdown: no net in {def_path}")
    return nets, enable_nets


def read_sram_energies(path):
    """Energy of each A_CLK or B_CLK rise by its 'when' state, in pJ, from the macro's Liberty."""
    text = open(path).read()
    energies = {}
    for port in "AB":
        start = text.find(f"pin({port}_CLK)")
        if start < 0:
            sys.exit(f"power_breakdown: {path} has no pin {port}_CLK")
        block = text[start:text.find("bus(", start)]
        for when, value in re.findall(r'when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\{\s*values \(([\d.]+)\)', block):
            energies[(port, re.sub(r"\s+", "", when))] = float(value)
    if len(energies) != 16:
        sys.exit(f"power_breakdown: {path}: {len(energies)} clock power states read, not 16")
    return energies


def state_probability(state, duties, nets=None):
    """Probability of a 'when' state: every pin independent, as the timer takes it, or with the pins of one net
    taken together where nets gives each pin's net."""
    levels = {}
    probability = 1.0
    for term in state.split("&"):
        inverted = term.startswith("!")
        pin = term.lstrip("!")[2:]
        net = nets.get(pin) if nets else None
        if net is not None and net in levels:
            if levels[net] == inverted:
                return 0.0
            continue
        if net is not None:
            levels[net] = not inverted
        probability *= (1.0 - duties[pin]) if inverted else duties[pin]
    return probability


def read_accesses(path):
    """Bank macro accesses by cause from scripts/sram_access_count.py --json."""
    try:
        with open(path) as handle:
            counts = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"power_breakdown: no access counts in {path}: {error}")
    if counts.get("enable_level") != 1 or not counts.get("macros"):
        sys.exit(f"power_breakdown: {path} holds no count at the kit's enable level")
    return counts


def lane_edges(case_path, lanes):
    """Edges counted by each lane of the level, from the workload's expected readout of the lane edge counters.
    The case reads all four counters, and those of lanes that the level does not build must read zero."""
    reads = {}
    lines = open(case_path).read().split("\n")
    for index, line in enumerate(lines):
        match = re.match(r"CMD 02(\w\w)00(\w\w)$", line)
        if match and 0x18 <= int(match.group(2), 16) < 0x1C:
            answer = lines[index + 1].split()
            if len(answer) != 3 or answer[0] != "RSP":
                sys.exit(f"power_breakdown: {case_path}: no answer to {line}")
            reads[int(match.group(2), 16) - 0x18] = int(answer[2], 16)
    if len(reads) != 4:
        sys.exit(f"power_breakdown: {case_path}: {len(reads)} lane edge counters read, not 4")
    for lane, count in reads.items():
        if lane not in lanes and count:
            sys.exit(f"power_breakdown: {case_path}: lane {lane} has no bank in the layout, but its counter "
                     f"reads {count}")
    return {lane: reads[lane] for lane in lanes}


def group_of(row, clock):
    name = row["instance"]
    cell = row["cell"]
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell.startswith(("sg13g2_decap", "sg13g2_fill")):
        return "decap and fill"
    if name.startswith("spare_"):
        return "spares"
    if name in clock:
        return "clock network"
    if re.match(r"sg13g2_s?dfr|sg13g2_dll", cell):
        return "registers"
    return "combinational"


def named_unit(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def other_unit(name):
    if name.startswith("spare_"):
        return "spares"
    if name.startswith(("FILLER", "DECAP", "TAP", "ANTENNA", "PHY")):
        return "decap, fill and antenna cells"
    return None


class Attribution:
    """Units of the cells that synthesis and layout named freely, by the cells that they drive."""

    def __init__(self, nets, clock):
        self.fanout = collections.defaultdict(list)
        for driver, loads, _ in nets:
            if driver:
                self.fanout[driver].extend(loads)
        self.clock = clock
        self.sinks = {}

    def data_unit(self, name):
        """The unit of the first named cell that the cell drives, breadth first."""
        seen = {name}
        front = [name]
        for _ in range(40):
            following = []
            for instance in front:
                for load in self.fanout.get(instance, ()):
                    unit = named_unit(load)
                    if unit:
                        return unit
                    if load not in seen:
                        seen.add(load)
                        following.append(load)
            if not following:
                break
            front = following
        return "outside the units"

    def sink_units(self, name):
        """Units of the registers and macros that a clock cell reaches, by count."""
        if name in self.sinks:
            return self.sinks[name]
        counts = collections.Counter()
        self.sinks[name] = counts
        for load in self.fanout.get(name, ()):
            if load in self.clock:
                counts.update(self.sink_units(load))
            else:
                counts[named_unit(load) or "outside the units"] += 1
        return counts


def table(title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's power folder (instances.tsv, macro0.lib)")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl of the same run")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that sign-off read")
    parser.add_argument("--case", help="the workload's case file, for accesses per edge")
    parser.add_argument("--accesses", help="bank macro accesses by cause, from scripts/sram_access_count.py --json")
    parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
    parser.add_argument("--run", required=True, help="run name for the tables' titles")
    parser.add_argument("--top", type=int, default=12, help="register words to list")
    arguments = parser.parse_args()

    rows = read_instances(f"{arguments.power}/instances.tsv")
    activity = read_activity(arguments.activity)
    nets, enable_nets = read_nets(arguments.def_path)
    clock = {driver for driver, _, is_clock in nets if driver and is_clock}
    attribution = Attribution(nets, clock)
    total = sum(row["total_w"] for row in rows)
    with open(arguments.report) as handle:
        figures = json.load(handle)["figures"]
    for key in ("power_mw", "workload_ns"):
        if key not in figures:
            sys.exit(f"power_breakdown: {arguments.report} has no figure {key}")
    if abs(total * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        sys.exit(f"power_breakdown: the instances add up to {total * 1e3:.3f} mW, the report gives "
                 f"{figures['power_mw']:.3f} mW")
    window_ns = figures["workload_ns"]
    out = []

    # GROUPS
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in rows:
        entry = groups[group_of(row, clock)]
        entry[0] += 1
        entry[1] += row["internal_w"]
        entry[2] += row["switching_w"]
        entry[3] += row["leakage_w"]
    order = ["registers", "clock network", "SRAM macros", "combinational", "spares", "decap and fill"]
    group_rows = []
    for name in order:
        count, internal, switching, leakage = groups.get(name, [0, 0.0, 0.0, 0.0])
        group_rows.append([name, count, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
                           f"{(internal + switching + leakage) / total * 100:.1f}"])
    group_rows.append(["total", sum(g[0] for g in groups.values()),
                       mw(sum(g[1] for g in groups.values())), mw(sum(g[2] for g in groups.values())),
                       mw(sum(g[3] for g in groups.values())), mw(total), "100.0"])
    out.append(table(f"Power by group, run {arguments.run} (mW)",
                     ["group", "cells", "internal", "switching", "leakage", "total", "%"], group_rows))

    # SRAM PORTS
    energies = read_sram_energies(f"{arguments.power}/macro0.lib")
    core_rate = activity.get("core_clk", (0, 0))[0] / 2
    wr_rate = activity.get("wr_clk", (0, 0))[0] / 2
    lanes = sorted({int(match.group(1)) for row in rows if row["cell"].startswith("RM_IHPSG13")
                    for match in [re.match(r"g_lane\[(\d)\]", row["instance"])] if match})
    if not lanes:
        sys.exit(f"power_breakdown: {arguments.power}/instances.tsv holds no bank macro")
    edges = lane_edges(arguments.case, lanes) if arguments.case else None
    counted = read_accesses(arguments.accesses) if arguments.accesses else None
    sram_rows = []
    timer_reads = 0.0
    joint_reads = 0.0
    clock_shift = 0.0
    for row in rows:
        if not row["cell"].startswith("RM_IHPSG13"):
            continue
        name = row["instance"]
        lane = re.match(r"g_lane\[(\d)\]", name)
        port_power = {}
        joint_power = {}
        accesses = {}
        for port in "AB":
            duties = {}
            pin_nets = {}
            for pin in ("MEN", "WEN", "REN"):
                key = f"{name}.{port}_{pin}"
                if key not in activity:
                    sys.exit(f"power_breakdown: no activity for {key}")
                if key not in enable_nets:
                    sys.exit(f"power_breakdown: no net on {key} in {arguments.def_path}")
                duties[pin] = activity[key][1]
                pin_nets[pin] = enable_nets[key]
            clock_rate = activity.get(f"{name}.{port}_CLK", (0, 0))[0] / 2
            cycles = clock_rate * window_ns * 1e-9
            for kind, states in ACCESS_STATES.items():
                states = [re.sub(r"([A-Z]+)", rf"{port}_\1", state) for state in states]
                energy = energies[(port, states[0])] * 1e-12
                port_power[(port, kind)] = energy * clock_rate * state_probability(states[0], duties)
                joint_power[(port, kind)] = energy * clock_rate * state_probability(states[0], duties, pin_nets)
                accesses[(port, kind)] = cycles * sum(state_probability(state, duties, pin_nets) for state in states)
            for (state_port, state), energy in energies.items():
                if lane and state_port == port:
                    shift = state_probability(state, duties, pin_nets) - state_probability(state, duties)
                    clock_shift += energy * 1e-12 * clock_rate * shift
        bank_macro = name.replace(".u_macro", "")
        causes = counted["macros"].get(bank_macro) if counted else None
        writes = accesses[("A", "write")] + accesses[("B", "write")]
        reads = accesses[("A", "read")] + accesses[("B", "read")]
        if causes:
            counted_writes = causes["clear_writes"] + causes["edge_writes"] + causes["other_writes"]
            counted_reads = sum(causes[field] for field in ("edge_reads", "readout_reads", "update_reads",
                                                            "other_reads"))
            if abs(writes - counted_writes) > 0.5 or abs(reads - counted_reads) > 0.5:
                sys.exit(f"power_breakdown: {bank_macro}: the activity gives {writes:.2f} writes and {reads:.2f} "
                         f"reads, {arguments.accesses} counts {counted_writes} and {counted_reads}")
        per_edge = "-"
        if lane and edges:
            count = edges[int(lane.group(1))]
            if causes:
                per_edge = f"{causes['edge_writes'] / count:.3f} / {causes['edge_reads'] / count:.4f}"
            else:
                per_edge = f"{writes / count:.2f} / {reads / count:.2f}"
        by_cause = "-"
        if causes:
            by_cause = (f"{causes['clear_writes']} + {causes['edge_writes']} / "
                        f"{causes['readout_reads'] + causes['update_reads']} + {causes['edge_reads']}")
        if lane:
            timer_reads += port_power[("B", "read")]
            joint_reads += joint_power[("B", "read")]
        other = row["total_w"] - sum(port_power.values())
        sram_rows.append([bank_macro, mw(port_power[("A", "write")]), mw(port_power[("A", "read")]),
                          mw(port_power[("B", "read")]), mw(joint_power[("B", "read")]), mw(other),
                          mw(row["total_w"]), f"{writes:.0f} / {reads:.0f}", by_cause, per_edge])
    header = ["macro", "A write", "A read", "B read", "B read, one net", "pins, idle clock, leakage", "total",
              "writes / reads", "host + edge writes / host + edge reads",
              "edge writes / reads per edge" if counted else "all writes / reads per edge"]
    out.append(table(f"SRAM macros by port and access kind, run {arguments.run} (mW; accesses in the window)",
                     header, sram_rows))
    if edges:
        out.append(f"Edges counted by the lanes in the workload: {', '.join(str(e) for e in edges.values())}.\n")
    out.append("An access is a clock cycle in a read or write state of the port's enables. Their number is the "
               "state's probability times the cycles of the window, with the pins of one net taken together. "
               "The activity gives it exactly where the enables change only at clock edges, as in the bench "
               "run without delays, but it cannot tell the causes. "
               + (f"The causes (host writes are CLEAR's, host reads STATS_READ's and the update unit's) are "
                  f"counted in a bench run on the RTL by scripts/sram_access_count.py (case {counted['test']}, "
                  f"seed {counted['seed']}), whose totals match the activity's.\n" if counted else
                  "scripts/sram_access_count.py counts them in a bench run on the RTL (--accesses).\n"))
    out.append("Port power is the Liberty energy of each clock state times the clock rate and the state's "
               "probability. Sign-off takes every pin as independent, as in the columns A write, A read and B "
               "read and in the total, so the wrapper's B_MEN and B_REN, which are one net, give the read "
               "state the square of the enable's probability. 'B read, one net' takes them together. "
               f"For the bank macros' port B reads that is {joint_reads * 1e3:.3f} mW against "
               f"{timer_reads * 1e3:.3f} mW. Over all clock states of the bank macros' ports, taking the pins of "
               f"one net together adds {clock_shift * 1e3:.3f} mW to sign-off's total of {total * 1e3:.3f} mW. "
               "The conditions of the address and data pins' energies are left as sign-off takes them.\n")

    # UNITS
    # A clock cell's power is shared among the units of the sinks below it, in proportion to their count.
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    sys.setrecursionlimit(100000)
    for row in rows:
        name = row["instance"]
        power = row["total_w"]
        unit = named_unit(name) or other_unit(name)
        if name in clock:
            counts = attribution.sink_units(name)
            sinks = sum(counts.values())
            for sink_unit, count in counts.items():
                units[sink_unit][2] += power * count / sinks
            units[unit or "clock trees outside the units"][0] += 1
            continue
        if unit is None:
            unit = attribution.data_unit(name)
        entry = units[unit]
        entry[0] += 1
        entry[1] += power
        if re.match(r"sg13g2_s?dfr|sg13g2_dll", row["cell"]):
            entry[3] += power
    unit_rows = []
    names = [unit for unit, _ in UNITS] + ["outside the units", "clock trees outside the units", "spares",
                                            "decap, fill and antenna cells"]
    for name in names:
        # Lanes and banks that the level does not build
        if name.startswith(("lane ", "stats bank ")) and int(name.split()[-1]) not in lanes:
            if name in units:
                sys.exit(f"power_breakdown: {name} has cells, but no bank macro of its lane is in the layout")
            continue
        count, power, clocks, registers = units.get(name, [0, 0.0, 0.0, 0.0])
        unit_rows.append([name, count, mw(registers), mw(power - registers), mw(clocks), mw(power + clocks),
                          f"{(power + clocks) / total * 100:.1f}"])
    out.append(table(f"Power by unit, run {arguments.run} (mW)",
                     ["unit", "cells", "registers", "other cells", "clock share", "total", "%"], unit_rows))
    out.append("A cell without a unit's name counts in the unit of the first named cell that it drives. "
               "Clock cells count in 'clock trees outside the units', and their power is shared among the "
               "units of the registers and macros below them (clock share).\n")

    # REGISTER WORDS
    words = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        name = row["instance"]
        if not re.match(r"sg13g2_s?dfr|sg13g2_dll", row["cell"]) or name.startswith("spare_"):
            continue
        word = re.sub(r"\[\d+\]$", "", re.sub(r"\$_.*", "", name))
        entry = words[word]
        entry[0] += 1
        entry[1] += row["total_w"]
        entry[2] += activity.get(f"{name}.Q", (0, 0))[0]
    word_rows = []
    for word, (count, power, toggles) in sorted(words.items(), key=lambda item: -item[1][1])[:arguments.top]:
        word_rows.append([word, count, mw(power), f"{toggles / count / 2e6:.2f}"])
    still = [entry for entry in words.values() if entry[2] / entry[0] / 2 < 1e5]
    out.append(table(f"Largest register words, run {arguments.run}",
                     ["register", "bits", "mW", "Q changes (MHz a bit)"], word_rows))
    out.append(f"Registers whose output changes less than 0.1 MHz a bit: {sum(e[0] for e in still)} bits, "
               f"{sum(e[1] for e in still) * 1e3:.3f} mW. Clock rates: core_clk {core_rate / 1e6:.2f} MHz, "
               f"wr_clk {wr_rate / 1e6:.2f} MHz. Total {total * 1e3:.3f} mW.\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
