#!/usr/bin/env python3
"""Finds the nets of release 1.1's routed netlist that the STATUS bit 7 change is built from.

Each net is found by its logic function: the cone in front of the named registers is simulated with
random values on its register outputs, and every net whose value matches the function is listed. The
chosen nets are written as Tcl for the change script. The equivalence checks of sign-off prove the
patched netlist, so a match here is a search result, not a proof.
"""
import argparse
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
SEQUENTIAL = re.compile(r"^(sg13g2_(sdf|df|dl|lgcp|slgcp|sighold)|RM_)")
VECTORS = 4096
ERROR_WIDTH = 31
POWER_APPLY = 10
STATE_COUNT = 11
REG_STATUS = 0x01


class DeriveError(Exception):
    pass


# NETLIST
def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=[,)]|$)", body, re.S):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise DeriveError(f"no cell instance read from {path}")
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS or pin.startswith(("A_DOUT", "B_DOUT")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


def read_functions(path):
    functions = defaultdict(dict)
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions[cell][pin] = match.group(1)
    if not functions:
        raise DeriveError(f"no cell function read from {path}")
    return functions


# SIMULATION
class Cone:
    def __init__(self, netlist, functions):
        self.instances, self.drivers, self.loads = netlist
        self.functions = functions
        self.compiled = {}

    def register_input(self, instance, pin="D"):
        if instance not in self.instances:
            raise DeriveError(f"no register {instance} in the netlist")
        return self.instances[instance][1][pin]

    def nets(self, roots):
        seen, leaves, stack = set(), set(), list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                leaves.add(net)
                continue
            cell, pins = self.instances[driver[0]]
            if SEQUENTIAL.match(cell) or cell.startswith("sg13g2_tie"):
                leaves.add(net)
                continue
            stack.extend(net for pin, net in pins.items() if pin != driver[1])
        return seen, leaves

    def evaluate(self, net, values, mask):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        instance, pin = self.drivers[net]
        cell, pins = self.instances[instance]
        if cell.startswith("sg13g2_tiehi"):
            result = mask
        elif cell.startswith("sg13g2_tielo"):
            result = 0
        else:
            key = (cell, pin)
            if key not in self.compiled:
                function = self.functions.get(cell, {}).get(pin)
                if function is None:
                    raise DeriveError(f"no function for {cell} pin {pin}")
                expression = function.replace("*", "&").replace("+", "|").replace("!", "~")
                self.compiled[key] = (compile(expression, cell, "eval"), set(re.findall(r"[A-Za-z_]\w*", function)))
            code, names = self.compiled[key]
            inputs = {name: self.evaluate(pins[name], values, mask) for name in names}
            result = eval(code, {}, inputs) & mask
        values[net] = result
        return result

    def matches(self, nets, values, mask, target, care=None):
        care = mask if care is None else care
        found = []
        for net in sorted(nets):
            if net not in self.drivers:
                continue
            value = self.evaluate(net, values, mask)
            if (value ^ target) & care == 0:
                found.append(net)
        return found


def bits_of(samples, function):
    return sum((function(sample) & 1) << index for index, sample in enumerate(samples))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# SEARCHES
def power_samples(rng):
    samples = []
    for _ in range(VECTORS):
        shift = rng.randrange(16)
        limit = rng.randrange(512)
        if rng.random() < 0.4:
            # near either limit, both sides
            target = rng.choice([limit, -limit, limit + 1, -limit - 1, limit - 1, -limit + 1])
            error = (target << shift) + rng.randrange(1 << shift)
        else:
            width = rng.randrange(1, ERROR_WIDTH)
            error = rng.randrange(-(1 << width), 1 << width)
        error = max(-(1 << (ERROR_WIDTH - 1)), min((1 << (ERROR_WIDTH - 1)) - 1, error))
        samples.append((shift, limit, error, rng.randrange(STATE_COUNT)))
    return samples


def power_values(cone, leaves, samples, rng, power_cfg, power_error, state, inverted):
    mask = (1 << VECTORS) - 1
    values = {leaf: rng.getrandbits(VECTORS) for leaf in leaves}
    config = [(limit << 4) | shift for shift, limit, _, _ in samples]
    for bit in range(13):
        net = power_cfg.format(bit)
        value = bits_of(config, lambda word, bit=bit: word >> bit)
        values[inverted.get(net, net)] = value ^ (mask if net in inverted else 0)
    for bit in range(ERROR_WIDTH):
        values[power_error.format(bit)] = bits_of(samples, lambda sample, bit=bit: sample[2] >> bit)
    for bit in range(4):
        values[state.format(bit)] = bits_of(samples, lambda sample, bit=bit: sample[3] >> bit)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="release 1.1's routed netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--tcl", required=True, help="chosen nets, as Tcl for the change script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    netlist = read_netlist(args.netlist)
    cone = Cone(netlist, read_functions(args.liberty))
    instances, drivers, loads = netlist
    mask = (1 << VECTORS) - 1
    report = []
    chosen = {}

    def choose(key, found, what):
        report.append(f"{key}: {what}")
        report.append(f"  matches: {' '.join(found) if found else 'none'}")
        if not found:
            raise DeriveError(f"no net carries {what}")
        # The net with the fewest loads, then the first by name, so that the choice repeats.
        pick = min(found, key=lambda net: (len(loads.get(net, [])), net))
        report.append(f"  chosen: {pick} ({len(loads.get(pick, []))} loads, driven by "
                      f"{instances[drivers[pick][0]][0]} {drivers[pick][0]})")
        chosen[key] = pick

    # LIMIT COMPARISONS
    # In front of power_step_q, whose D takes the limited step in POWER_SHIFT.
    step_registers = [name for name in instances if re.match(r"^u_update\.power_step_q\[\d+\]\$", name)]
    if len(step_registers) != 10:
        raise DeriveError(f"expected 10 power_step_q registers, found {len(step_registers)}")
    nets, leaves = cone.nets([cone.register_input(name) for name in step_registers])
    # Registers reset to 1 hold their complement.
    inverted = {}
    for bit in range(13):
        name = f"u_packet.power_cfg[{bit}]"
        register = next((instance for instance in instances if instance.startswith(name + "$")), None)
        if register is None:
            raise DeriveError(f"no register for {name}")
        q = instances[register][1]["Q"]
        if q.lstrip("\\").strip() != name:
            inverted["\\" + name] = q
    samples = power_samples(rng)
    values = power_values(cone, leaves, samples, rng, "\\u_packet.power_cfg[{}]", "\\u_update.power_error[{}]",
                          "\\u_update.state[{}]", inverted)
    above = bits_of(samples, lambda s: int((s[2] >> s[0]) > s[1]))
    below = bits_of(samples, lambda s: int((s[2] >> s[0]) < -s[1]))
    sign = values["\\u_update.power_error[30]"]
    report.append(f"power comparison cone: {len(nets)} nets, {len(leaves)} register outputs; "
                  f"{bin(above).count('1')} of {VECTORS} samples above the limit, {bin(below).count('1')} below")
    if inverted:
        report.append("  registers that hold their complement: " + ", ".join(
            f"{name.strip()} as {net}" for name, net in inverted.items()))
    choose("step_not_above", cone.matches(nets, values, mask, mask ^ above), "!(error_shifted > power_high)")
    sign_found = []
    for net in sorted(nets):
        if net in drivers and (sign & cone.evaluate(net, values, mask)) == below:
            sign_found.append(net)
    choose("step_below_part", sign_found, "x with power_error[30] & x == (error_shifted < -power_high)")
    chosen["error_sign"] = "\\u_update.power_error[30]"

    # POWER_APPLY
    valid = next(name for name in instances if name.startswith("u_update.pwr_step_valid$"))
    nets, leaves = cone.nets([cone.register_input(valid)])
    values = {leaf: rng.getrandbits(VECTORS) for leaf in leaves}
    states = [rng.randrange(STATE_COUNT) for _ in range(VECTORS)]
    for bit in range(4):
        values[f"\\u_update.state[{bit}]"] = bits_of(states, lambda state, bit=bit: state >> bit)
    apply = bits_of(states, lambda state: int(state == POWER_APPLY))
    choose("apply", cone.matches(nets, values, mask, apply), "state == POWER_APPLY, the edge that takes pwr_step")

    # STATUS READ
    buffers = [next(name for name in instances if name.startswith(f"u_packet.buffer[{bit}]$")) for bit in range(8)]
    nets, leaves = cone.nets([cone.register_input(name) for name in buffers])
    indexes = [rng.choice([REG_STATUS, REG_STATUS, 0x00, 0x03, 0x08, 0x09, 0x81, 0x41, 0x11, rng.randrange(256)])
               for _ in range(VECTORS)]
    values = {leaf: rng.getrandbits(VECTORS) for leaf in leaves}
    for bit in range(8):
        values[f"\\u_packet.argument[{bit}]"] = bits_of(indexes, lambda index, bit=bit: index >> bit)
    status = bits_of(indexes, lambda index: int(index == REG_STATUS))
    choose("status_select", cone.matches(nets, values, mask, status), "register_index == STATUS")

    # Bit 7 of the read value: 0 for STATUS, and bit 7 of TAPS, POWER_CFG and POWER_LEVEL on their rows.
    rows = {0x03: "\\u_packet.taps[7]", 0x08: "\\u_packet.power_cfg[7]", 0x09: "\\u_update.power_level[7]"}
    target = 0
    care = status
    for index, register in rows.items():
        if register not in values:
            raise DeriveError(f"{register.strip()} is not in the cone of the response buffer")
        row = bits_of(indexes, lambda value, index=index: int(value == index))
        target |= row & values[register]
        care |= row
    bit7_nets, _ = cone.nets([cone.register_input(buffers[7])])
    found = [net for net in cone.matches(bit7_nets, values, mask, target, care) if len(loads.get(net, [])) == 1]
    choose("read_bit7", found, "bit 7 of the register read value (0 for STATUS, TAPS[7], POWER_CFG[7], POWER_LEVEL[7])")

    with open(args.tcl, "w") as stream:
        stream.write("# Generated by eco/derive_nets.py from release 1.1's routed netlist; do not edit.\n")
        for key, net in chosen.items():
            stream.write(f"set eco_net({key}) {{{net.lstrip(chr(92)).strip()}}}\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (DeriveError, OSError, KeyError, StopIteration) as error:
        print(f"FAIL derive_nets: {error}", file=sys.stderr)
        sys.exit(1)
