#!/usr/bin/env python3
# Spare cell islands of a layout

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_check  # noqa: E402
import layout_reader as layout  # noqa: E402

# Targets of the specification
UTILIZATION_PCT = 53.0
REACH_UM = 200.0
TRACKER_REACH_UM = 300.0
TRACKER_GATES = 40
TRACKER_FLOPS = 4
TRACKER_PREFIX = "u_core.u_track."
WALK_REGISTERS = ("u_core.u_track.hold_target", "u_core.u_track.decide_walk")
WALK_COUNT = 10

# Functions that any metal-only change must be able to build, by cell name prefix
NEEDED = {"state bit": "sg13g2_sdfrbp_", "multiplexer": "sg13g2_mux2_", "XOR": "sg13g2_xor2_",
          "inverter": "sg13g2_inv_", "buffer": "sg13g2_buf_"}
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


class Findings:
    def __init__(self):
        self.faults = 0
        self.reporting = False

    def say(self, text):
        print(text)

    def judge(self, ok, text):
        if self.reporting:
            print(f"  {text}: reported")
            return
        print(f"  {text}: {'ok' if ok else 'FAULT'}")
        if not ok:
            self.faults += 1


def is_flop(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df"))


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def reach(point, box):
    """Manhattan distance from a point to the farthest corner of an island's box of cell centres."""
    return max(abs(point[0] - box[0]), abs(point[0] - box[2])) + max(abs(point[1] - box[1]), abs(point[1] - box[3]))


def spares_within(point, islands, limit):
    near = [row for row in islands if reach(point, row["box"]) <= limit]
    return near, sum(row["gates"] for row in near), sum(row["flops"] for row in near)


def parse_mix(words):
    if len(words) % 2:
        raise layout.CheckError("spare_mix must pair each cell with a count")
    return {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}


# Spare cells by island

def collect_islands(design, prefix, mix, findings):
    islands = collections.defaultdict(list)
    unknown = []
    for component in design.components.values():
        if not component.name.startswith(prefix):
            continue
        island = component.name[len(prefix):].split("_", 1)[0]
        if component.master not in mix and component.master not in TIE_OUTPUTS:
            unknown.append(component.name)
        islands[island].append(component)
    findings.judge(not unknown, f"{len(unknown)} spare cells outside the mix"
                                + (f" ({', '.join(unknown[:3])})" if unknown else ""))
    loose = [c.name for cells in islands.values() for c in cells if c.status != "FIXED"]
    findings.judge(not loose, f"{len(loose)} spare cells not FIXED" + (f" ({', '.join(loose[:3])})" if loose else ""))
    return islands


def describe_islands(islands, mix, used=frozenset()):
    table = []
    for island, cells in sorted(islands.items(), key=lambda item: int(item[0]) if item[0].isdigit() else 0):
        counts = collections.Counter(c.master for c in cells)
        missing = [f"{master} ({counts[master]} of {count})" for master, count in mix.items() if counts[master] != count]
        missing += [f"{c.name} used" for c in cells if c.name in used]
        points = [centre(c.box) for c in cells if c.box]
        box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points),
               max(p[1] for p in points))
        gates = sum(count for master, count in counts.items() if master in mix and not is_flop(master))
        flops = sum(count for master, count in counts.items() if is_flop(master))
        table.append({"island": island, "centre": centre(box), "box": box, "gates": gates, "flops": flops,
                      "cells": len(cells), "complete": not missing, "missing": missing})
    return table


# Ties and open outputs

def net_maps(design):
    pins_of_net = collections.defaultdict(list)
    net_of_pin = {}
    for net, pins in design.nets.items():
        for pin in pins:
            pins_of_net[net].append(pin)
            net_of_pin[pin] = net
    return pins_of_net, net_of_pin


def check_ties(design, library, islands, tie_high, fanout, findings, used=frozenset()):
    pins_of_net, net_of_pin = net_maps(design)
    inputs = 0
    bad_inputs = []
    bad_outputs = []
    bad_fanout = []
    for island, cells in islands.items():
        names = {c.name for c in cells}
        for cell in cells:
            macro = library.macro(cell.master)
            if cell.name in used:
                continue
            if cell.master in TIE_OUTPUTS:
                net = net_of_pin.get((cell.name, TIE_OUTPUTS[cell.master]))
                loads = [pin for pin in pins_of_net.get(net, []) if pin[0] != cell.name]
                loads = [pin for pin in loads if pin[0] not in used]
                if len(loads) > fanout:
                    bad_fanout.append(f"{cell.name} drives {len(loads)}")
                if any(pin[0] not in names for pin in loads):
                    bad_fanout.append(f"{cell.name} drives a cell outside its island")
                continue
            for pin in macro.signal_pins("INPUT"):
                inputs += 1
                wanted = "sg13g2_tiehi" if f"{cell.master}/{pin.name}" in tie_high else "sg13g2_tielo"
                net = net_of_pin.get((cell.name, pin.name))
                drivers = [p for p in pins_of_net.get(net, []) if p[0] in names
                           and design.components[p[0]].master == wanted and p[1] == TIE_OUTPUTS[wanted]]
                if len(drivers) != 1:
                    bad_inputs.append(f"{cell.name}/{pin.name} on {net or 'no net'}")
            for pin in macro.signal_pins("OUTPUT"):
                net = net_of_pin.get((cell.name, pin.name))
                if net is not None and len(pins_of_net[net]) > 1:
                    bad_outputs.append(f"{cell.name}/{pin.name} drives {net}")
    findings.judge(inputs and not bad_inputs, f"{inputs - len(bad_inputs)} of {inputs} spare inputs on a tie cell "
                   f"of their island (low, or high for {' '.join(sorted(tie_high))})"
                   + (f", not {', '.join(bad_inputs[:3])}" if bad_inputs else ""))
    findings.judge(not bad_outputs, f"{len(bad_outputs)} spare outputs connected"
                   + (f" ({', '.join(bad_outputs[:3])})" if bad_outputs else ""))
    findings.judge(not bad_fanout, f"every tie cell drives at most {fanout} inputs of its own island"
                   + (f", not {', '.join(bad_fanout[:3])}" if bad_fanout else ""))


# Island table of the integration notes

def check_used(design, library, used, findings):
    """Every input of a used spare on a net that a gate outside the ties drives, and its output loaded."""
    pins_of_net, net_of_pin = net_maps(design)
    faults = []
    for name in sorted(used):
        cell = design.components.get(name)
        if cell is None:
            faults.append(f"{name} is not in the layout")
            continue
        macro = library.macro(cell.master)
        for pin in macro.signal_pins("INPUT"):
            net = net_of_pin.get((name, pin.name))
            drivers = [p for p in pins_of_net.get(net, []) if p[0] != name and p[0] in design.components
                       and design.components[p[0]].master not in TIE_OUTPUTS
                       and p[1] in {out.name for out in library.macro(design.components[p[0]].master)
                                    .signal_pins("OUTPUT")}]
            if net is None or not drivers:
                faults.append(f"{name}/{pin.name} on {net or 'no net'}, with no driver but a tie cell")
        for pin in macro.signal_pins("OUTPUT"):
            net = net_of_pin.get((name, pin.name))
            if net is None or len(pins_of_net[net]) < 2:
                faults.append(f"{name}/{pin.name} drives nothing")
    findings.judge(not faults, f"{len(used)} used spares, every input driven by the logic and every output "
                   f"loaded" + (f", not {'; '.join(faults[:3])}" if faults else ""))


def band_of(point, design, library):
    """Name the floorplan band that a point lies in: the macro rows are the buffers' and the banks'."""
    rows = collections.defaultdict(list)
    for component in design.components.values():
        if component.box and library.macro(component.master).kind.split()[:1] == ["BLOCK"]:
            rows[component.master].append(component.box)
    spans = sorted((min(box[1] for box in boxes), max(box[3] for box in boxes)) for boxes in rows.values())
    if not spans or point[1] < spans[0][0]:
        return "I/O strip"
    if point[1] <= spans[0][1]:
        return "buffer row channel"
    if len(spans) > 1 and point[1] >= spans[-1][0]:
        return "history row gap"
    return "logic band"


def write_rst(path, run, table, design, library):
    with open(path, "w") as handle:
        handle.write(f".. Written by checks/spare_check.py --rst from the final layout of {run or 'a run'}; "
                     "do not edit.\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n   :widths: 10 15 15 25 10 10\n\n")
        handle.write("   * - island\n     - x, um\n     - y, um\n     - band\n     - gates\n     - flip-flops\n")
        for row in table:
            band = band_of(row["centre"], design, library)
            handle.write(f"   * - {row['island']}\n     - {row['centre'][0]:,.1f}\n     - {row['centre'][1]:,.1f}\n"
                         f"     - {band}\n     - {row['gates']}\n     - {row['flops']}\n")


def main():
    parser = argparse.ArgumentParser(description="Measure the spare cell islands of a layout against the "
                                                 "spare targets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--out", help="write the island table here")
    parser.add_argument("--rst", help="write the island table for the integration notes here")
    parser.add_argument("--run", default="", help="the run that the table comes from, for its caption")
    parser.add_argument("--used", help="a change list whose 'bound GATE SPARE' lines name the spares in use; "
                                       "the reach figures are then reported, not judged")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        print(f"spares: settings {arguments.config}")
        settings = layout.read_settings(arguments.config)
        prefix = layout.setting(settings, "spare_prefix")
        mix = parse_mix(settings.get("spare_mix", []))
        tie_high = set(settings.get("spare_tie_high", []))
        fanout = layout.setting(settings, "spare_tie_fanout", int)
        library = layout.read_lefs(settings.get("lefs", []))
        print(f"spares: reading {arguments.def_path}")
        design = layout.read_def(arguments.def_path)
        layout.place_boxes(design, library)
        core = layout.core_box(design, library)

        findings.say("mix:")
        for function, cell in NEEDED.items():
            found = [master for master in mix if master.startswith(cell)]
            findings.judge(bool(found), f"{function}: {', '.join(found) or 'none'}")

        used = set()
        if arguments.used:
            with open(arguments.used) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["bound"]:
                        if len(words) < 3:
                            raise layout.CheckError(f"{arguments.used}: can't read '{line.strip()}'")
                        used.add(words[2])
            if not used:
                raise layout.CheckError(f"{arguments.used} names no spare in use")
            print(f"spares: {len(used)} spares in use, from {arguments.used}")

        findings.say("islands:")
        islands = collect_islands(design, prefix, mix, findings)
        table = describe_islands(islands, mix, used)
        complete = [row for row in table if row["complete"]]
        if used:
            print(f"  {len(complete)} of {len(table)} islands hold the whole mix unused")
            for row in table:
                if not row["complete"]:
                    print(f"  island {row['island']}: {', '.join(row['missing'])}")
        else:
            findings.judge(complete and len(complete) == len(table),
                           f"{len(complete)} of {len(table)} islands hold exactly the mix")
            for row in table:
                if not row["complete"]:
                    print(f"  island {row['island']} differs from the mix: {', '.join(row['missing'])}")

        findings.say("count and area by cell:")
        counts = collections.Counter(c.master for cells in islands.values() for c in cells)
        total = 0.0
        for master, count in sorted(counts.items()):
            macro = library.macro(master)
            area = count * macro.width * macro.height
            total += area
            print(f"  {master:18s} {count:5d} {area:10.1f} um2")
        print(f"  {'all':18s} {sum(counts.values()):5d} {total:10.1f} um2")

        findings.say("ties:")
        check_ties(design, library, islands, tie_high, fanout, findings, used)
        if used:
            findings.say("used spares:")
            check_used(design, library, used, findings)
            findings.reporting = True

        findings.say("reach:")
        worst = (0.0, None)
        cells = 0
        for component in design.components.values():
            macro = library.macro(component.master)
            kind = macro.kind.split()
            if kind[:1] != ["CORE"] or "SPACER" in kind or "WELLTAP" in kind or component.box is None:
                continue
            cells += 1
            x, y = centre(component.box)
            distance = min((reach((x, y), row["box"]) for row in complete), default=float("inf"))
            if distance > worst[0]:
                worst = (distance, component.name, x, y)
        if worst[1] is None:
            findings.judge(False, f"no standard cell measured among {cells}")
        else:
            findings.judge(worst[0] <= REACH_UM, f"{cells} standard cells, the farthest from a whole island "
                           f"{worst[0]:.1f} um (at most {REACH_UM:.0f}): {worst[1]} at "
                           f"({worst[2]:.1f}, {worst[3]:.1f})")

        findings.say("tracker:")
        walk = sorted((c for c in design.components.values()
                       if c.name.startswith(WALK_REGISTERS) and is_flop(c.master) and c.box), key=lambda c: c.name)
        findings.judge(len(walk) == WALK_COUNT, f"{len(walk)} walk registers (hold_target, decide_walk), "
                                                f"{WALK_COUNT} expected")
        poorest = None
        for register in walk:
            near, gates, flops = spares_within(centre(register.box), complete, TRACKER_REACH_UM)
            if poorest is None or (min(gates / TRACKER_GATES, flops / TRACKER_FLOPS)
                                   < min(poorest[1] / TRACKER_GATES, poorest[2] / TRACKER_FLOPS)):
                poorest = (register.name, gates, flops, near)
        if poorest:
            name, gates, flops, near = poorest
            findings.judge(gates >= TRACKER_GATES and flops >= TRACKER_FLOPS,
                           f"poorest walk register {name}: {gates} gates and {flops} flip-flops within "
                           f"{TRACKER_REACH_UM:.0f} um (at least {TRACKER_GATES} and {TRACKER_FLOPS}), islands "
                           f"{', '.join(row['island'] for row in near) or 'none'}")
        registers = [c for c in design.components.values()
                     if c.name.startswith(TRACKER_PREFIX) and is_flop(c.master) and c.box]
        if registers:
            points = [centre(c.box) for c in registers]
            point = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            near, gates, flops = spares_within(point, complete, TRACKER_REACH_UM)
            print(f"  {len(registers)} tracker registers, centroid ({point[0]:.1f}, {point[1]:.1f}): {gates} gates "
                  f"and {flops} flip-flops within {TRACKER_REACH_UM:.0f} um")

        findings.reporting = False
        findings.say("utilization:")
        percent = floorplan_check.utilization_figures(design, library, core)[0]
        findings.judge(percent <= UTILIZATION_PCT, f"{percent:.2f}% (at most {UTILIZATION_PCT:.0f}%)")

        if arguments.out:
            os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
            with open(arguments.out, "w") as handle:
                handle.write("island\tx_um\ty_um\tgates\tflops\tcells\twhole\n")
                for row in table:
                    handle.write(f"{row['island']}\t{row['centre'][0]:.1f}\t{row['centre'][1]:.1f}\t{row['gates']}\t"
                                 f"{row['flops']}\t{row['cells']}\t{'yes' if row['complete'] else 'no'}\n")
            print(f"spares: island table in {arguments.out}")
        if arguments.rst:
            write_rst(arguments.rst, arguments.run, table, design, library)
            print(f"spares: island table for the integration notes in {arguments.rst}")
    except layout.CheckError as error:
        print(f"spares: {error}")
        print("SPARE FAIL")
        return 1
    if findings.faults:
        print(f"spares: {findings.faults} faults")
        print("SPARE FAIL")
        return 1
    print("SPARE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
