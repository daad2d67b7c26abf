#!/usr/bin/env python3
"""Binding of the edge ECO's gates to spare cells."""

import argparse
import math
import re
import sys

ISLAND = re.compile(r"^(spare_\d+)_(\w+?)_(\d+)$")


def read_sizes(paths):
    """Return {master: (width, height)} in um from LEF files."""
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(path, wanted_nets):
    """Return the placed instances {name: (master, x, y)} and the pins of the wanted nets."""
    instances = {}
    nets = {}
    scale = 1000.0
    section = None
    current = None
    text = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name, master, x, y = match.groups()
                instances[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale)
        elif section == "nets":
            if line.lstrip().startswith("- "):
                current = line.split()[1].replace("\\", "")
                text = []
            if current in wanted_nets:
                text.append(line.split("+")[0])
                if "+" in line or line.rstrip().endswith(";"):
                    pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(text))
                    nets[current] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
                    current = None
    return instances, nets


def read_gates(path):
    gates = []
    moves = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "gate":
            gates.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
        elif words[0] == "move":
            moves.append((words[1], words[2], words[3]))
        else:
            sys.exit(f"edge_bind: unknown line: {line.strip()}")
    return gates, moves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="reStructuredText table of the spares within reach, island by island")
    parser.add_argument("--reach", type=float, default=300.0)
    parser.add_argument("--rounds", type=int, default=20)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    gates, moves = read_gates(args.gates)
    outputs = {"Y", "X"}
    new_nets = {pins[pin] for _, _, pins in gates for pin in pins if pin in outputs}
    start_nets = {net for _, _, pins in gates for net in pins.values()} - new_nets
    instances, nets = read_def(args.def_file, start_nets)
    missing = sorted(start_nets - set(nets))
    if missing:
        sys.exit(f"edge_bind: nets not found in {args.def_file}: {' '.join(missing)}")
    for name, pin, net in moves:
        if name not in instances:
            sys.exit(f"edge_bind: no instance {name} in {args.def_file}")

    # Place each start object at its cell's centre
    def centre(name):
        master, x, y = instances[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return (x + width / 2, y + height / 2)

    # Anchor each gate pin: a start net at its driver, a new net at the pins that it is moved to
    new_loads = {}
    for name, pin, net in moves:
        new_loads.setdefault(net, []).append(centre(name))
    anchors = {}
    links = {}
    for gate, master, pins in gates:
        anchors[gate] = []
        links[gate] = []
        for pin, net in pins.items():
            if net in start_nets:
                driver = [inst for inst, p in nets[net] if inst in instances and p in ("Y", "X", "Q", "Q_N")]
                anchors[gate].append(centre(driver[0]) if driver else centre(nets[net][0][0]))
            else:
                # Pull a gate harder toward the registers it feeds and the gates it joins than toward
                # the start nets it reads, so that a chain of new gates stays together
                anchors[gate].extend(new_loads.get(net, []) * 3)
                links[gate].extend(2 * [other for other, _, other_pins in gates
                                        if other != gate and net in other_pins.values()])

    # Collect the free spares of each master
    spares = {}
    for name, (master, x, y) in instances.items():
        match = ISLAND.match(name)
        if match and "tie" not in match.group(2):
            spares.setdefault(master, []).append(name)
    for gate, master, _ in gates:
        if master not in spares:
            sys.exit(f"edge_bind: no spare of {master}")

    # Bind by rounds: aim each gate at the mean of its anchors and bound neighbours, then take the
    # nearest free spare, the gates with most anchors first
    places = {gate: (sum(x for x, _ in anchors[gate]) / max(1, len(anchors[gate])),
                     sum(y for _, y in anchors[gate]) / max(1, len(anchors[gate]))) for gate, _, _ in gates}
    binding = {}
    order = sorted(gates, key=lambda gate: -len(anchors[gate[0]]))
    for _ in range(args.rounds):
        aims = {}
        for gate, _, _ in gates:
            points = anchors[gate] + [places[other] for other in links[gate]]
            aims[gate] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        taken = set()
        binding = {}
        for gate, master, _ in order:
            ax, ay = aims[gate]
            best = min((name for name in spares[master] if name not in taken),
                       key=lambda name: abs(centre(name)[0] - ax) + abs(centre(name)[1] - ay))
            taken.add(best)
            binding[gate] = best
            places[gate] = centre(best)

    # Estimate each net's wire by half the perimeter of its pins' box
    def span(points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    lengths = {}
    for net in new_nets | start_nets:
        points = [places[gate] for gate, _, pins in gates if net in pins.values()]
        if net in new_loads:
            points += new_loads[net]
        if net in start_nets:
            points += [centre(inst) for inst, _ in nets[net] if inst in instances]
        lengths[net] = span(points)

    with open(args.out, "w") as out:
        for gate, master, pins in gates:
            x, y = places[gate]
            print(f"bind {gate} {binding[gate]} {x:.1f} {y:.1f}", file=out)
        for net in sorted(lengths):
            kind = "new" if net in new_nets else "start"
            print(f"net {net} {kind} {lengths[net]:.1f}", file=out)
    islands = sorted({ISLAND.match(spare).group(1) for spare in binding.values()}, key=lambda i: int(i[6:]))
    total = sum(lengths[net] for net in new_nets)
    print(f"edge_bind: {len(binding)} gates on {len(islands)} islands: {' '.join(islands)}")
    print(f"edge_bind: new nets {len(new_nets)}, {total:.0f} um of estimated wire, longest "
          f"{max(lengths[net] for net in new_nets):.0f} um")

    # Count the free spares within reach of the gates, island by island
    if args.table:
        cx = sum(x for x, _ in places.values()) / len(places)
        cy = sum(y for _, y in places.values()) / len(places)
        used = {}
        for gate, master, _ in gates:
            used.setdefault(ISLAND.match(binding[gate]).group(1), []).append(master)
        masters = sorted({master for _, master, _ in gates})
        rows = {}
        for master in masters:
            for name in spares[master]:
                x, y = centre(name)
                if math.hypot(x - cx, y - cy) <= args.reach:
                    island = ISLAND.match(name).group(1)
                    rows.setdefault(island, {}).setdefault(master, 0)
                    rows[island][master] += 1
        short = [master.replace("sg13g2_", "") for master in masters]
        line = "  ".join(["=" * 8, "=" * 8] + ["=" * max(7, len(text)) for text in short])
        with open(args.table, "w") as table:
            print(line, file=table)
            print("  ".join(["island".ljust(8), "um".ljust(8)] + [text.ljust(max(7, len(text))) for text in short]),
                  file=table)
            print(line, file=table)
            for island in sorted(rows, key=lambda name: int(name[6:])):
                x, y = centre(f"{island}_inv_1_0")
                cells = []
                for master, text in zip(masters, short):
                    free = rows[island].get(master, 0)
                    taken = used.get(island, []).count(master)
                    cells.append((f"{taken}/{free}" if taken else f"{free}").ljust(max(7, len(text))))
                print("  ".join([island.ljust(8), f"{math.hypot(x - cx, y - cy):.0f}".ljust(8)] + cells), file=table)
            gates_by = [str(sum(1 for _, master, _ in gates if master == m)).ljust(max(7, len(t)))
                        for m, t in zip(masters, short)]
            print("  ".join(["gates".ljust(8), "".ljust(8)] + gates_by), file=table)
            print(line, file=table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
