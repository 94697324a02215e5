#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Count the output ports whose driver in a layout netlist is "
                                                 "an inserted hold buffer.")
    parser.add_argument("netlist", help="flat netlist written from the routed database")
    parser.add_argument("--ports", required=True, help="output port names, as a regular expression")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$", help="instance names of the inserted hold buffers")
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist).read()
        port_name = re.compile(arguments.ports)
        hold_name = re.compile(arguments.hold_pattern)
    except (OSError, re.error) as error:
        print(f"FAIL port_hold_count: {error}")
        return 1

    # OUTPUT PORTS
    ports = []
    for declaration in re.finditer(r"\boutput\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", text):
        base = declaration.group(4)
        if declaration.group(1):
            high, low = int(declaration.group(2)), int(declaration.group(3))
            names = [f"{base}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        else:
            names = [base]
        ports += [name for name in names if port_name.fullmatch(name)]
    if not ports:
        print(f"FAIL port_hold_count: no output port matches {arguments.ports} in {arguments.netlist}")
        return 1

    # DRIVERS
    # Each port is traced back through buffers and delay cells to the register or gate that drives it;
    # the instance names on that chain tell whether the hold repair inserted any of them.
    drivers = {}
    for instance in re.finditer(r"\n\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", instance.group(3)))
        for pin in ("X", "Q", "Y"):
            if pin in pins:
                drivers.setdefault(pins[pin].strip(), []).append((instance.group(1), instance.group(2), pins))
    behind = []
    direct = 0
    for port in ports:
        net = port
        chain = []
        while True:
            found = drivers.get(net, [])
            if len(found) != 1:
                print(f"FAIL port_hold_count: {len(found)} drivers of {net} in {arguments.netlist}")
                return 1
            master, name, pins = found[0]
            chain.append((master, name.lstrip("\\")))
            if not re.match(r"sg13g2_(buf|dlygate|dlyb)", master) or "A" not in pins:
                break
            net = pins["A"].strip()
        held = [f"{master} {name}" for master, name in chain if hold_name.match(name)]
        if held:
            behind.append(f"{port}: {', '.join(held)}")
            direct += hold_name.match(chain[0][1]) is not None
    for line in behind:
        print(line)
    print(f"{direct} of {len(ports)} output ports matching {arguments.ports} are driven by a hold buffer, and "
          f"{len(behind)} have one on the buffer chain from their driving register or gate ({arguments.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
