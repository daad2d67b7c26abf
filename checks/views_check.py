#!/usr/bin/env python3
# Hand-off views against the final layout

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

# Corners of the views, with the supply and temperature that each Liberty model must state
CORNERS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
SPEF_CORNERS = ("slow", "typical", "fast")
LIBERTY_CORNERS = ("slow", "fast")
REQUIRED_MODE = "func"
SUPPLY_PINS = {"VDD", "VSS", "IOVDD", "IOVSS"}
BOND_PAD = "bondpad_70x70"

# Outlines agree to the database unit
TOLERANCE = 0.001

PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;")


def netlist_ports(path, top):
    """Each bit of the top module's ports, with its direction."""
    text = layout.read_text(path, "netlist")
    found = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)^endmodule", text, re.S | re.M)
    if not found:
        raise layout.CheckError(f"netlist {path} has no module {top}")
    ports = {}
    for line in found.group(1).split("\n"):
        match = PORT.match(line)
        if not match:
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            step = 1 if int(low) >= int(high) else -1
            for bit in range(int(high), int(low) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise layout.CheckError(f"module {top} of {path} declares no ports")
    return ports


def compare_ports(what, found, expected, report):
    """Print the ports that differ from the netlist's; return the count of faults."""
    faults = 0
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    if missing:
        report(f"  FAULT: {what} lacks ports of the netlist ({len(missing)}): {', '.join(missing[:6])}")
        faults += 1
    if extra:
        report(f"  FAULT: {what} has ports that the netlist lacks ({len(extra)}): {', '.join(extra[:6])}")
        faults += 1
    for name in turned:
        report(f"  FAULT: {what} makes {name} an {found[name]}, the netlist an {expected[name]}")
        faults += 1
    if not faults:
        report(f"  {len(found)} ports, as in the netlist")
    return faults


def check_lef(path, design, library, top, ports, report):
    """The abstract's outline is the die and its pins are the bond pads."""
    report(f"LEF {path}")
    abstract = layout.read_lefs([path]).macros.get(top)
    if abstract is None:
        raise layout.CheckError(f"LEF {path} has no macro {top}")
    faults = 0
    width = (design.die[2] - design.die[0]) / design.units
    height = (design.die[3] - design.die[1]) / design.units
    verdict = "ok"
    if abs(abstract.width - width) > TOLERANCE or abs(abstract.height - height) > TOLERANCE:
        verdict = "FAULT"
        faults += 1
    report(f"  outline {abstract.width:.3f} x {abstract.height:.3f} um, die {width:.3f} x {height:.3f} um: {verdict}")

    # Compare the signal pins with the netlist's ports
    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    signals = {name: directions.get(pin.direction, pin.direction.lower())
               for name, pin in abstract.pins.items() if pin.use not in ("POWER", "GROUND")}
    faults += compare_ports("the LEF", signals, ports, report)
    supplies = {name for name, pin in abstract.pins.items() if pin.use in ("POWER", "GROUND")}
    if supplies != SUPPLY_PINS:
        report(f"  FAULT: supply pins {', '.join(sorted(supplies)) or 'none'}, "
               f"expected {', '.join(sorted(SUPPLY_PINS))}")
        faults += 1

    # Find a bond pad of the DEF under every pin shape
    bonds = [component.box for component in design.components.values()
             if component.master == BOND_PAD and component.box is not None]
    shapes = [(name, shape) for name, pin in abstract.pins.items() for shape in pin.shapes]
    astray = []
    for name, (_, x0, y0, x1, y1) in shapes:
        if not any(abs(x0 - box[0]) < TOLERANCE and abs(y0 - box[1]) < TOLERANCE
                   and abs(x1 - box[2]) < TOLERANCE and abs(y1 - box[3]) < TOLERANCE for box in bonds):
            astray.append(f"{name} at ({x0:.1f}, {y0:.1f})")
    verdict = "ok" if not astray and len(shapes) == len(bonds) else "FAULT"
    report(f"  {len(shapes)} pin shapes, {len(shapes) - len(astray)} on bond pads of the DEF, "
           f"which has {len(bonds)}: {verdict}")
    if astray:
        report(f"  FAULT: pin shapes on no bond pad: {', '.join(astray[:6])}")
    if verdict != "ok":
        faults += 1
    return faults


def check_gds(path, design, top, report):
    """The GDS's top cell is the design and its outline is the die."""
    report(f"GDS {path}")
    if not os.path.isfile(path):
        raise layout.CheckError(f"GDS {path} is missing")
    try:
        import klayout.db as db
    except ImportError as error:
        raise layout.CheckError(f"the GDS can't be read without KLayout's Python module: {error}")
    gds = db.Layout()
    gds.read(path)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [top]:
        report(f"  FAULT: top cells {', '.join(tops) or 'none'}, expected {top} alone")
        return 1
    box = gds.top_cells()[0].dbbox()
    die = [value / design.units for value in design.die]
    found = [box.left, box.bottom, box.right, box.top]
    verdict = "ok" if all(abs(a - b) < TOLERANCE for a, b in zip(found, die)) else "FAULT"
    report(f"  outline ({found[0]:.3f}, {found[1]:.3f}) to ({found[2]:.3f}, {found[3]:.3f}) um, "
           f"die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f}): {verdict}")
    return 0 if verdict == "ok" else 1


def liberty_cell(path, top):
    """The cell's ports with their directions, and the library's stated supply and temperature."""
    text = layout.read_text(path, "Liberty")
    cell = re.search(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
    if not cell:
        raise layout.CheckError(f"Liberty {path} has no cell")
    if cell.group(1) != top:
        raise layout.CheckError(f"Liberty {path} models cell {cell.group(1)}, not {top}")
    stated = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*(-?[\d.]+)", text)
        stated[key] = float(match.group(1)) if match else None
    body = text[cell.end():]
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"(?<![\w])pin\s*\(\s*\"?([^\")]+?)\"?\s*\)", body)]
    ports = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body[start:end])
        ports[name] = direction.group(1) if direction else "none"
    return ports, stated


def check_liberty(paths, top, ports, modes, report):
    faults = 0
    found = set()
    for path in paths:
        name = os.path.basename(path)
        match = re.fullmatch(rf"{re.escape(top)}_(\w+)_({'|'.join(CORNERS)})\.lib", name)
        report(f"Liberty {path}")
        if not match or match.group(1) not in modes:
            report(f"  FAULT: the name states no mode of {', '.join(modes)} and corner of {', '.join(CORNERS)}")
            faults += 1
            continue
        mode, corner = match.groups()
        found.add((mode, corner))
        cell_ports, stated = liberty_cell(path, top)
        voltage, temperature = CORNERS[corner]
        verdict = "ok"
        if stated["nom_voltage"] != voltage or stated["nom_temperature"] != temperature:
            verdict = "FAULT"
            faults += 1
        report(f"  {mode} at {corner}: states {stated['nom_voltage']} V and {stated['nom_temperature']} C, "
               f"the corner {voltage} V and {temperature} C: {verdict}")
        faults += compare_ports("the model", cell_ports, ports, report)
    for corner in LIBERTY_CORNERS:
        if (REQUIRED_MODE, corner) not in found:
            report(f"  FAULT: no {REQUIRED_MODE} model at the {corner} corner")
            faults += 1
    return faults


def spef_corner(path):
    """The corner that a SPEF's name states, and the one its header states."""
    named = re.search(r"_(" + "|".join(CORNERS) + r")\.spef$", os.path.basename(path))
    header = {"corner": None, "design": None, "capacitance": None}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            stated = re.match(r"//\s*corner\s+(\w+)", line)
            if stated:
                header["corner"] = stated.group(1)
            if line.startswith("*DESIGN "):
                header["design"] = line.split(None, 1)[1].strip().strip('"')
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper()) if len(words) > 2 else None
                header["capacitance"] = float(words[1]) * scale if scale else None
    return (named.group(1) if named else None), header


def spef_capacitance(path):
    """Total capacitance of the nets in the file's own unit."""
    total = 0.0
    nets = 0
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return total, nets


def check_spef(paths, top, report):
    faults = 0
    totals = {}
    for path in paths:
        report(f"SPEF {path}")
        named, header = spef_corner(path)
        corner = named or header["corner"]
        if corner is None:
            report("  FAULT: neither the name nor the header states a corner")
            faults += 1
            continue
        if named and header["corner"] and named != header["corner"]:
            report(f"  FAULT: the name states {named}, the header {header['corner']}")
            faults += 1
        if header["design"] != top:
            report(f"  FAULT: the header names design {header['design']}, not {top}")
            faults += 1
        if header["capacitance"] is None:
            report("  FAULT: the header has no capacitance unit that this check reads")
            faults += 1
            continue
        if corner in totals:
            report(f"  FAULT: a second SPEF of the {corner} corner")
            faults += 1
        total, nets = spef_capacitance(path)
        totals[corner] = total * header["capacitance"]
        report(f"  {corner}{' (named in the header)' if header['corner'] else ''}: {nets} nets, "
               f"{totals[corner]:.1f} pF in all")
    for corner in SPEF_CORNERS:
        if corner not in totals:
            report(f"  FAULT: no SPEF of the {corner} corner")
            faults += 1

    # Each corner has its own RC, so no SPEF is a copy of another
    ordered = [totals[corner] for corner in SPEF_CORNERS if corner in totals]
    if len(ordered) == len(SPEF_CORNERS):
        verdict = "ok" if ordered[0] > ordered[1] > ordered[2] else "FAULT"
        report(f"  wire capacitance falls from slow to fast: "
               f"{' > '.join(f'{value:.1f}' for value in ordered)} pF: {verdict}")
        if verdict != "ok":
            faults += 1
    return faults


def check_sdc(views, modes, report):
    faults = 0
    for mode in modes:
        path = os.path.join(views, f"{mode}.sdc")
        text = layout.read_text(path, "SDC")
        sourced = [line.strip() for line in text.split("\n") if re.match(r"^\s*source\b", line)]
        clocks = len(re.findall(r"^\s*create_clock\b", text, re.M))
        verdict = "ok" if not sourced and clocks else "FAULT"
        report(f"SDC {path}: {len(text.splitlines())} lines, {clocks} clocks, "
               f"{len(sourced)} files sourced: {verdict}")
        if sourced:
            report(f"  FAULT: it still reads another file: {sourced[0]}")
        if not clocks:
            report("  FAULT: it creates no clock")
        if verdict != "ok":
            faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the final layout.")
    parser.add_argument("--views", default="build/views", help="folder of the views")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--config", default="flow/config.tcl", help="flow settings that list the LEF views")
    arguments = parser.parse_args()

    try:
        print(f"views check: settings {arguments.config}")
        settings = layout.read_settings(arguments.config)
        modes = settings.get("modes", [])
        library = layout.read_lefs(settings.get("lefs", []))
        print(f"views check: reading {arguments.def_path}")
        design = layout.read_def(arguments.def_path, with_nets=False)
        layout.place_boxes(design, library)
        top = design.name
        views = arguments.views
        if not os.path.isdir(views):
            raise layout.CheckError(f"folder {views} is missing")

        # Take the ports from the netlist of the views
        netlist = os.path.join(views, f"{top}.v")
        ports = netlist_ports(netlist, top)
        print(f"netlist {netlist}: {len(ports)} port bits of {top}")

        faults = check_lef(os.path.join(views, f"{top}.lef"), design, library, top, ports, print)
        faults += check_gds(os.path.join(views, f"{top}.gds"), design, top, print)
        libraries = sorted(os.path.join(views, name) for name in os.listdir(views) if name.endswith(".lib"))
        faults += check_liberty(libraries, top, ports, modes, print)
        spefs = sorted(os.path.join(views, name) for name in os.listdir(views) if name.endswith(".spef"))
        faults += check_spef(spefs, top, print)
        faults += check_sdc(views, modes, print)
    except layout.CheckError as error:
        print(f"views check: {error}")
        print("VIEWS FAIL")
        return 1
    if faults:
        print(f"views check: {faults} faults")
        print("VIEWS FAIL")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
