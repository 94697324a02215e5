#!/usr/bin/env python3
"""Writes the bind of the reset checker (tb/wsc_reset_checks.sv) for a flat netlist of a level.

Synthesis keeps the RTL's register names on the nets that the registers drive, with packed arrays flattened
(u_classifier.edge_addr[0] to [31]), so the bind names each bit by its escaped net. A net that the netlist
does not hold fails the script, since the checker would then watch nothing there.
"""
import argparse
import re
import sys

# port of the checker, net in the netlist, bits. The front end's reset is the synchronizer's second stage,
# which equals its output while test_mode is low, as the bench holds it.
WATCHED = [
    ("front_rst_n", "u_front_core_reset_sync.stage2", 1),
    ("edge_valid", "u_classifier.edge_valid", 4),
    ("edge_addr", "u_classifier.edge_addr", 32),
    ("edge_bits", "u_classifier.edge_bits", 40),
    ("edge_samples", "u_classifier.edge_samples", 192),
    ("short_run_edges", "u_classifier.short_run_edges", 4),
    ("word_taken", "u_delay.word_taken", 1),
    ("word_discarded", "u_delay.word_discarded", 1),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="the level's top module")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"FAIL reset checks: no netlist ({error})")
        return 1
    if not re.search(rf"^\s*module\s+{re.escape(args.top)}\b", text, re.M):
        print(f"FAIL reset checks: {args.netlist} has no module {args.top}")
        return 1
    nets = set(re.findall(r"\\(\S+)\s", text))

    connections = []
    missing = []
    for port, net, bits in WATCHED:
        names = [net] if bits == 1 else [f"{net}[{bit}]" for bit in reversed(range(bits))]
        missing += [name for name in names if name not in nets]
        connections.append(f"    .{port} ({{" + ", ".join(f"\\{name} " for name in names) + "})")
    if missing:
        print(f"FAIL reset checks: {len(missing)} watched nets are not in {args.netlist}, such as {missing[0]}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"// Written by tb/reset_checks_netlist.py from {args.netlist}.\n")
        handle.write(f"bind {args.top} wsc_reset_checks u_reset_checks (\n")
        handle.write("    .core_clk (core_clk),\n    .core_rst_n (core_rst_n),\n    .rd_rst_n (rd_rst_n),\n")
        handle.write(",\n".join(connections) + "\n);\n")
    print(f"reset checks: {sum(bits for _, _, bits in WATCHED)} nets of {args.netlist} bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
