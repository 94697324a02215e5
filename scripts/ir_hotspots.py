#!/usr/bin/env python3
"""Worst nodes and the drop by area of a static IR run's voltage table (the sign-off's NET.voltage.csv)."""
import argparse
import csv
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="voltage table: Instance, Terminal, Layer, X location, Y location, Voltage")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage (V)")
    parser.add_argument("--count", type=int, default=10, help="worst nodes to list")
    parser.add_argument("--bin", type=float, default=250.0, help="side of an area bin (um)")
    args = parser.parse_args()

    rows = []
    with open(args.voltages) as table:
        for row in csv.DictReader(table):
            try:
                volts = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, ValueError):
                print(f"FAIL ir_hotspots: cannot read {row}")
                return 1
            drop = args.supply - volts if args.net == "VDD" else volts
            rows.append((drop, row["Instance"], row["Layer"], x, y))
    if not rows:
        print(f"FAIL ir_hotspots: {args.voltages} has no node")
        return 1
    rows.sort(reverse=True)
    print(f"{args.net}: {len(rows)} nodes, worst drop {1000 * rows[0][0]:.3f} mV ({100 * rows[0][0] / args.supply:.3f}% of {args.supply} V)")
    print(f"{'drop_mV':>8} {'pct':>6} {'x_um':>8} {'y_um':>8}  node")
    for drop, instance, layer, x, y in rows[:args.count]:
        print(f"{1000 * drop:8.3f} {100 * drop / args.supply:6.3f} {x:8.1f} {y:8.1f}  {instance.replace(chr(92), '')} ({layer})")

    bins = defaultdict(float)
    for drop, _, _, x, y in rows:
        key = (int(x // args.bin), int(y // args.bin))
        bins[key] = max(bins[key], drop)
    columns = max(key[0] for key in bins) + 1
    lines = max(key[1] for key in bins) + 1
    print(f"worst drop by {args.bin:.0f} um square, % of the supply, north up")
    for line in range(lines - 1, -1, -1):
        print(" ".join(f"{100 * bins[(column, line)] / args.supply:6.3f}" if (column, line) in bins else "     -"
                       for column in range(columns)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
