#!/usr/bin/env python3
"""Fan-in cones of the walk ECO's changed registers."""

import argparse
import re
import sys
from collections import defaultdict

PREFIX = "eco_walk_"


def read_lef_pins(paths):
    """Return {master: (class, {pin: direction})} from LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = ["", {}]
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[master][0] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[master][1][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master][1][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


def read_sequential_cells(paths):
    """Return the Liberty cells that hold state."""
    sequential = set()
    for path in paths:
        cell = None
        for line in open(path):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
            elif cell and re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line):
                sequential.add(cell)
    return sequential


def split_names(text):
    """Split a connection into nets, escaped names included."""
    names = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace() or char in ",{}":
            position += 1
        elif char == "\\":
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            names.append(text[position + 1:end])
            position = end
        else:
            match = re.match(r"[\w$]+(\[\d+\])?", text[position:])
            if not match:
                sys.exit(f"walk_cone: can't read connection '{text}'")
            names.append(match.group(0))
            position += match.end()
    return names


def read_netlist(path):
    """Return the ports and {instance: (master, {pin: net})} of a flat netlist."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, _, high, low, name = match.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] in ("module", "endmodule", "wire", "assign") or words[0].startswith("endmodule"):
            if words[0] == "assign":
                sys.exit(f"walk_cone: assign statements are not read: {statement[:80]}")
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"walk_cone: can't read statement '{statement[:80]}'")
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
            nets = split_names(connection)
            if len(nets) == 1 and "{" not in connection:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[name] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="changed registers, one a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    sequential = read_sequential_cells(args.liberty)
    ports, instances = read_netlist(args.netlist)
    registers = [line.strip() for line in open(args.registers) if line.strip()]
    print(f"walk_cone: {len(instances)} instances, {len(registers)} changed registers")

    # Map each net to its driver
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in masters:
            sys.exit(f"walk_cone: {name} is a {master}, which no LEF holds")
        directions = masters[master][1]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions.get(pin, directions.get(base))
            if direction is None:
                sys.exit(f"walk_cone: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"walk_cone: {net} has two drivers")
                drivers[net] = (name, pin)

    # Copy only core cells without state
    def is_gate(master):
        return masters[master][0] == "CORE" and master not in sequential

    # Walk each register's data input back to registers, ports and macro outputs
    cone = []
    in_cone = set()
    leaves = {}
    loads = []
    for register in registers:
        if register not in instances:
            sys.exit(f"walk_cone: {register} is not in {args.netlist}")
        master, pins = instances[register]
        if master not in sequential or "D" not in pins:
            sys.exit(f"walk_cone: {register} ({master}) has no data pin D")
        loads.append((register, "D", pins["D"]))
        stack = [pins["D"]]
        while stack:
            net = stack.pop()
            if net in leaves or net in drivers and drivers[net][0] in in_cone:
                continue
            if net not in drivers:
                if ports.get(net) in ("input", "inout"):
                    leaves[net] = ("port", net)
                    continue
                sys.exit(f"walk_cone: {net} has no driver")
            driver, pin = drivers[net]
            driver_master, driver_pins = instances[driver]
            if not is_gate(driver_master):
                leaves[net] = ("pin", driver, pin)
                continue
            in_cone.add(driver)
            cone.append(driver)
            directions = masters[driver_master][1]
            for input_pin, input_net in driver_pins.items():
                if directions[input_pin] != "OUTPUT":
                    stack.append(input_net)

    # Name the copies
    new_nets = {}
    def net_name(net):
        if net in leaves:
            return None
        if net not in new_nets:
            new_nets[net] = f"{PREFIX}net_{len(new_nets)}"
        return new_nets[net]

    cell_names = {name: f"{PREFIX}{index}" for index, name in enumerate(cone)}
    lines = []
    for net, leaf in sorted(leaves.items()):
        lines.append(f"leaf {{{net}}} {' '.join('{' + part + '}' for part in leaf)}")
    for name in cone:
        master, pins = instances[name]
        lines.append(f"cell {cell_names[name]} {master} {{{name}}}")
        for pin, net in sorted(pins.items()):
            target = net_name(net)
            if target is None:
                lines.append(f"pin {cell_names[name]} {pin} leaf {{{net}}}")
            else:
                lines.append(f"pin {cell_names[name]} {pin} net {target}")
    for register, pin, net in loads:
        target = net_name(net)
        kind = "leaf" if target is None else "net"
        lines.append(f"load {{{register}}} {pin} {kind} {{{target or net}}}")

    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in lines))
    counts = defaultdict(int)
    for name in cone:
        counts[instances[name][0]] += 1
    print(f"walk_cone: {len(cone)} cells, {len(new_nets)} nets, {len(leaves)} leaves")
    for master, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"walk_cone:   {count:4d} {master}")
    for net, leaf in sorted(leaves.items()):
        print(f"walk_cone: leaf {' '.join(leaf)}")
    print(f"walk_cone: wrote {args.out}")


if __name__ == "__main__":
    main()
