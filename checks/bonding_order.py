#!/usr/bin/env python3
# Pad ring and bonding order

import argparse
import math
import os
import re
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402

SUPPLY_KINDS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}

# Supply pads of each side
# The bottom row's supplies are in the plan's list itself; the others are stated in words there.
SIDE_SUPPLIES = {
    "left": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "right": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "top": {"VDD": 2, "VSS": 2},
}


def expand(item):
    """Expand nand_io[0..7] into its bits."""
    found = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", item)
    if not found:
        return [item]
    name, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_plan(path):
    """Take the pad ring from the plan: the bottom row's list and each side's signals."""
    text = layout.read_text(path, "plan")
    section = re.search(r"\nPad ring\n-+\n(.*?)(\n\S[^\n]*\n-+\n|\Z)", text, re.S)
    if not section:
        raise layout.CheckError(f"{path} has no section 'Pad ring'")
    body = section.group(1)
    listing = re.search(r"Left to right:\s*\n\s*\n(.*?)\n\s*\n", body, re.S)
    if not listing:
        raise layout.CheckError(f"the pad ring section of {path} has no list after 'Left to right:'")
    bottom = []
    for item in re.split(r",", listing.group(1).replace("\n", " ")):
        item = item.strip().rstrip(".").replace("``", "")
        if item:
            bottom.extend(expand(item))
    sides = {}
    flat = " ".join(body.split())
    for side in ("left", "right", "top"):
        sentence = re.search(rf"The {side} edge holds (.*?)\.(\s|$)", flat)
        if not sentence:
            raise layout.CheckError(f"the pad ring section of {path} says nothing of the {side} edge")
        names = []
        for item in re.findall(r"``([^`]+)``", sentence.group(1)):
            names.extend(expand(item))
        sides[side] = names
    return bottom, sides


def supply_kind(master):
    name = master.lower()
    for ending in ("iovdd", "iovss", "vdd", "vss"):
        if name.endswith(ending):
            return SUPPLY_KINDS[ending]
    return None


def pad_ring(design, library, bond_by_place=True):
    """Find every I/O pad with its label (port or supply), side and bond pad.

    Each bond pad goes to the nearest pad unless bond_by_place is false, which leaves every pad without one.
    """
    pads = []
    bonds = []
    port_of_net = {}
    for port, info in design.ports.items():
        port_of_net[info["net"]] = port
    net_of_pin = layout.net_index(design)
    die_x0, die_y0, die_x1, die_y1 = (value / design.units for value in design.die)
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None or component.box is None:
            continue
        kind = macro.kind.split()
        x0, y0, x1, y1 = component.box
        center = ((x0 + x1) / 2, (y0 + y1) / 2)
        if kind[:1] == ["COVER"]:
            bonds.append({"name": component.name, "center": center})
            continue
        if kind[:1] != ["PAD"] or "SPACER" in kind:
            continue
        if "POWER" in kind:
            label = supply_kind(component.master)
            if label is None:
                raise layout.CheckError(f"supply pad {component.name} has a master {component.master} of no known kind")
        else:
            net = net_of_pin.get((component.name, "pad"))
            label = port_of_net.get(net)
            if label is None:
                raise layout.CheckError(f"pad {component.name} reaches no port (its pad pin is on net {net})")
        distances = {"bottom": center[1] - die_y0, "top": die_y1 - center[1],
                     "left": center[0] - die_x0, "right": die_x1 - center[0]}
        side = min(distances, key=distances.get)
        pads.append({"name": component.name, "master": component.master, "label": label,
                     "center": center, "side": side, "bond": None})
    for bond in bonds if bond_by_place else []:
        nearest = min(pads, key=lambda pad: (pad["center"][0] - bond["center"][0]) ** 2
                      + (pad["center"][1] - bond["center"][1]) ** 2, default=None)
        if nearest is not None:
            if nearest["bond"] is not None:
                raise layout.CheckError(f"pad {nearest['name']} has two bond pads, {nearest['bond']['name']} "
                                        f"and {bond['name']}")
            nearest["bond"] = bond
    return pads


def along(pad, side):
    """Position along a side: left to right, bottom to top."""
    return pad["center"][0] if side in ("bottom", "top") else pad["center"][1]


def count_pads(design, pads, signals, report):
    """Fault each signal port without exactly one pad, and pads without a bond pad."""
    faults = 0
    labels = [pad["label"] for pad in signals]
    for port in sorted(port for port, info in design.ports.items() if info["use"] == "SIGNAL"):
        if labels.count(port) != 1:
            report(f"  FAULT: port {port} has {labels.count(port)} pads")
            faults += 1
    unbonded = [pad["name"] for pad in pads if pad["bond"] is None]
    if unbonded:
        report(f"  FAULT: {len(unbonded)} pads have no bond pad, such as {', '.join(unbonded[:4])}")
        faults += 1
    return faults


def check_ring(design, library, plan_path, report):
    """Hold the pad ring to the plan; print each finding and return the count of faults."""
    bottom_plan, side_plan = read_plan(plan_path)
    report(f"plan: bottom row of {len(bottom_plan)} pads, left {', '.join(side_plan['left'])}, "
           f"right {', '.join(side_plan['right'])}, top supplies only")
    pads = pad_ring(design, library)
    faults = 0
    die_width = (design.die[2] - design.die[0]) / design.units

    # Count the pads
    signals = [pad for pad in pads if pad["label"] not in SUPPLY_KINDS.values()]
    supplies = [pad for pad in pads if pad["label"] in SUPPLY_KINDS.values()]
    report(f"pads: {len(pads)} ({len(signals)} signal, {len(supplies)} supply) in a die {die_width:.1f} um wide")
    faults += count_pads(design, pads, signals, report)

    # Check the bottom row in bonding order
    # The bond pads' order is the bonding order; the pads must agree with it.
    row = sorted((pad for pad in pads if pad["side"] == "bottom"), key=lambda pad: along(pad, "bottom"))
    bonded = sorted((pad for pad in row if pad["bond"]), key=lambda pad: pad["bond"]["center"][0])
    if [pad["name"] for pad in bonded] != [pad["name"] for pad in row if pad["bond"]]:
        report("  FAULT: the bottom row's bond pads are not in the order of their pads")
        faults += 1
    report(f"bottom row: {len(row)} pads, plan {len(bottom_plan)}")
    report(f"  {'#':>3}  {'x um':>8}  {'found':<16} {'plan':<16}")
    for index in range(max(len(row), len(bottom_plan))):
        found = row[index]["label"] if index < len(row) else "-"
        x = f"{along(row[index], 'bottom'):8.1f}" if index < len(row) else " " * 8
        expected = bottom_plan[index] if index < len(bottom_plan) else "-"
        mark = "" if found == expected else "   <- FAULT"
        report(f"  {index:>3}  {x}  {found:<16} {expected:<16}{mark}")
        if found != expected:
            faults += 1

    # Check the other sides by group
    for side in ("left", "right", "top"):
        group = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: along(pad, side))
        found_signals = sorted(pad["label"] for pad in group if pad["label"] not in SUPPLY_KINDS.values())
        found_supplies = {}
        for pad in group:
            if pad["label"] in SUPPLY_KINDS.values():
                found_supplies[pad["label"]] = found_supplies.get(pad["label"], 0) + 1
        report(f"{side} edge: {', '.join(pad['label'] for pad in group)}")
        if found_signals != sorted(side_plan[side]):
            report(f"  FAULT: signals {', '.join(found_signals) or 'none'}, plan {', '.join(side_plan[side]) or 'none'}")
            faults += 1
        if found_supplies != SIDE_SUPPLIES[side]:
            report(f"  FAULT: supplies {found_supplies}, plan {SIDE_SUPPLIES[side]}")
            faults += 1

    # Check the top supplies at a third and two thirds of the width
    top = sorted((pad for pad in pads if pad["side"] == "top"), key=lambda pad: along(pad, "top"))
    if len(top) == 4:
        for pair, share in ((top[:2], 1 / 3), (top[2:], 2 / 3)):
            middle = sum(along(pad, "top") for pad in pair) / 2
            target = die_width * share
            kinds = sorted(pad["label"] for pad in pair)
            pitch = max(layout_width(library, pad["master"]) for pad in pair)
            verdict = "ok"
            if abs(middle - target) > pitch or kinds != ["VDD", "VSS"]:
                verdict = "FAULT"
                faults += 1
            report(f"  top pair {'/'.join(kinds)} centred at {middle:.1f} um, target {target:.1f} um "
                   f"(within {pitch:.0f} um): {verdict}")
    return faults


def layout_width(library, master):
    return library.macro(master).width


def read_gds_references(path, top):
    """Return the instances in the top cell of a GDS: master, origin in um, mirrored, angle."""
    if not path or not os.path.isfile(path):
        raise layout.CheckError(f"GDS {path} is missing")
    with open(path, "rb") as handle:
        data = handle.read()
    references = {}
    structure = None
    element = None
    unit = None
    index = 0
    while index + 4 <= len(data):
        length, record, _ = struct.unpack(">HBB", data[index:index + 4])
        if length < 4:
            raise layout.CheckError(f"GDS {path} is damaged at byte {index}")
        body = data[index + 4:index + length]
        index += length
        if record == 0x03:
            # UNITS: user unit in database units, database unit in meters
            unit = gds_real(body[8:16]) * 1e6
        elif record == 0x06:
            structure = body.rstrip(b"\0").decode(errors="replace")
            references.setdefault(structure, [])
        elif record == 0x0A:
            element = {"master": None, "mirrored": False, "angle": 0.0, "origin": None}
        elif record == 0x12 and element is not None:
            element["master"] = body.rstrip(b"\0").decode(errors="replace")
        elif record == 0x1A and element is not None:
            element["mirrored"] = bool(struct.unpack(">H", body[:2])[0] & 0x8000)
        elif record == 0x1C and element is not None:
            element["angle"] = gds_real(body[:8])
        elif record == 0x10 and element is not None and element["master"] is not None:
            element["origin"] = struct.unpack(">ii", body[:8])
        elif record == 0x11:
            if element is not None and element["master"] is not None and element["origin"] is not None:
                references[structure].append(element)
            element = None
        elif record == 0x04:
            break
    if unit is None:
        raise layout.CheckError(f"GDS {path} has no UNITS record")
    if top not in references:
        raise layout.CheckError(f"GDS {path} has no cell {top}")
    for element in references[top]:
        element["origin"] = (element["origin"][0] * unit, element["origin"][1] * unit)
    return references[top]


def gds_real(raw):
    """Decode an eight-byte GDS real."""
    value = struct.unpack(">Q", raw)[0]
    sign = -1.0 if value >> 63 else 1.0
    exponent = ((value >> 56) & 0x7F) - 64
    mantissa = (value & 0x00FFFFFFFFFFFFFF) / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def check_gds(design, library, gds_path, report):
    """Find each pad of the DEF at the same place in the GDS; return the count of faults."""
    return check_gds_pads(pad_ring(design, library), gds_centres(design, library, gds_path, report), report)


def gds_centres(design, library, gds_path, report):
    """Centres of the top cell's instances in the GDS, by master, for the masters of the LEF views."""
    references = read_gds_references(gds_path, design.name)
    report(f"GDS {gds_path}: {len(references)} instances in {design.name}")
    centres = {}
    for element in references:
        macro = library.macros.get(element["master"])
        if macro is None:
            continue
        corners = []
        for x, y in ((0.0, 0.0), (macro.width, macro.height)):
            if element["mirrored"]:
                y = -y
            angle = math.radians(element["angle"])
            corners.append((element["origin"][0] + x * math.cos(angle) - y * math.sin(angle),
                            element["origin"][1] + x * math.sin(angle) + y * math.cos(angle)))
        centre = ((corners[0][0] + corners[1][0]) / 2, (corners[0][1] + corners[1][1]) / 2)
        centres.setdefault(element["master"], []).append(centre)
    return centres


def check_gds_pads(pads, centres, report):
    faults = 0
    checked = 0
    for pad in pads:
        found = [centre for centre in centres.get(pad["master"], [])
                 if abs(centre[0] - pad["center"][0]) < 0.01 and abs(centre[1] - pad["center"][1]) < 0.01]
        checked += 1
        if len(found) != 1:
            report(f"  FAULT: pad {pad['label']} ({pad['name']}, {pad['master']}) is not at "
                   f"({pad['center'][0]:.2f}, {pad['center'][1]:.2f}) in the GDS")
            faults += 1
    report(f"  {checked - faults} of {checked} pads of the DEF at their places in the GDS")
    return faults


# Double-density part

def first_part_settings(config_path):
    """The first part's flow settings, read without any package file."""
    package = os.environ.pop("PACKAGE", None)
    try:
        return layout.read_settings(config_path)
    finally:
        if package is not None:
            os.environ["PACKAGE"] = package


def check_first_row(design, library, reference, report):
    """Hold the bottom row and the die width to the first part's places; return the count of faults.

    The part keeps the first package's substrate, so each bottom pad must stand where the first part's rule
    puts it: pads side by side from the corner, with a filler gap on each side of a supply pad.
    """
    names = reference.get("pads_bottom", [])
    if not names:
        raise layout.CheckError("the first part's flow settings have no pads_bottom")
    pad_width = layout.setting(reference, "pad_width", float)
    supply_gap = layout.setting(reference, "supply_gap", float)
    start = layout.setting(reference, "bond_offset", float) + layout.setting(reference, "corner_size", float)

    # Lay out the first part's row
    expected = {}
    x = start
    previous = ""
    for name in names:
        if name.startswith("u_") or previous.startswith("u_"):
            x += supply_gap
        expected[name] = x
        x += pad_width
        previous = name
    die_width = x + start

    # Compare each pad's left edge, by port or by supply instance
    row = [pad for pad in pad_ring(design, library, bond_by_place=False) if pad["side"] == "bottom"]
    found = {}
    for pad in row:
        key = instance_of(pad) if pad["label"] in SUPPLY_KINDS.values() else pad["label"]
        found[key] = pad["center"][0] - library.macro(pad["master"]).width / 2
    moved = 0
    for name in names:
        if name not in found:
            report(f"  FAULT: {name} is not in the bottom row")
            moved += 1
        elif abs(found[name] - expected[name]) > 1e-3:
            report(f"  FAULT: {name} at x {found[name]:.3f} um, the first part's place {expected[name]:.3f} um")
            moved += 1
    width = (design.die[2] - design.die[0]) / design.units
    wide = abs(width - die_width) >= 1e-3
    report(f"first part's places: {len(names) - moved} of {len(names)} bottom pads, die {width:.3f} um wide, "
           f"the first part's {die_width:.3f} um: {'FAULT' if moved or wide else 'ok'}")
    return moved + wide


# Square part

SQUARE_SECTION = "Pad ring of the square part"
EDGES = ("bottom", "right", "top", "left")

# Supply kinds of each pair column, in the order that the plan names the instances
PAIR_KINDS = {"I/O pair": ("IOVDD", "IOVSS"), "core pair": ("VDD", "VSS")}

TABLE_RULE = re.compile(r"^=+( +=+)+\s*$")


def section_body(text, title):
    """The body of the section of any level with this title, up to the next heading, or None."""
    heading = r"\n([^\n]+)\n([=\-~^\"'`#*+])\2{3,}\n"
    found = re.search(rf"(?:^|\n){re.escape(title)}\n([=\-~^\"'`#*+])\1{{3,}}\n", text)
    if not found:
        return None
    body = text[found.end():]
    following = re.search(heading, "\n" + body)
    return body[:following.start()] if following else body


def simple_tables(body, where):
    """Each simple table of a text, as its header cells and rows of cells.

    A row whose first cell is empty continues the row above it.
    """
    lines = body.split("\n")
    tables = []
    index = 0
    while index < len(lines):
        if not TABLE_RULE.match(lines[index]):
            index += 1
            continue
        columns = [match.start() for match in re.finditer(r"=+", lines[index])]
        rules = [index]
        cursor = index + 1
        while cursor < len(lines) and len(rules) < 3:
            if TABLE_RULE.match(lines[cursor]):
                rules.append(cursor)
            elif not lines[cursor].strip():
                break
            cursor += 1
        if len(rules) < 3 or rules[1] != rules[0] + 2:
            raise layout.CheckError(f"the table at line {index + 1} of {where} can't be read")
        header = table_cells(lines[rules[0] + 1], columns)
        rows = []
        for line in lines[rules[1] + 1:rules[2]]:
            cells = table_cells(line, columns)
            if not cells[0] and rows:
                rows[-1] = [" ".join(part for part in pair if part) for pair in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        tables.append((header, rows))
        index = rules[2] + 1
    return tables


def table_cells(line, columns):
    ends = columns[1:] + [None]
    return [line[start:end].strip() for start, end in zip(columns, ends)]


def read_pad_cells(text, path):
    """The pad cell of each signal group and direction, from the first part's pad ring."""
    section = re.search(r"\nPad ring\n-+\n(.*?)(\n\S[^\n]*\n-+\n|\Z)", text, re.S)
    if not section:
        raise layout.CheckError(f"{path} has no section 'Pad ring', which names the pad cells")
    flat = " ".join(section.group(1).split())
    sentence = re.search(r"Every pad is a kit I/O cell: (.*?)\.(\s|$)", flat)
    if not sentence:
        raise layout.CheckError(f"the pad ring section of {path} does not name the pad cells")
    cells = {"direction": {}, "group": {}}
    for match in re.finditer(r"``(\w+)`` for (.*?)(?=(?:,| and) ``\w+`` for |$)", sentence.group(1)):
        cell, users = match.groups()
        if users in ("inputs", "outputs"):
            cells["direction"][users[:-1].upper()] = cell
            continue
        groups = re.findall(r"``(\w+)``", users)
        if not groups:
            raise layout.CheckError(f"can't read the pad cell rule '{match.group(0)}' in {path}")
        for group in groups:
            cells["group"][group] = cell
    if sorted(cells["direction"]) != ["INPUT", "OUTPUT"]:
        raise layout.CheckError(f"the pad ring section of {path} names no pad cell for inputs or outputs")
    return cells


def pad_cell(cells, port, direction):
    """The pad cell that the first part uses for a port, or None."""
    group = port.split("[")[0]
    return cells["group"].get(group, cells["direction"].get(direction))


def read_square_plan(path):
    """Take the square part's pad ring from the plan: each edge's pads and its supply instances."""
    text = layout.read_text(path, "plan")
    body = section_body(text, SQUARE_SECTION)
    if body is None:
        raise layout.CheckError(f"{path} has no section '{SQUARE_SECTION}'")
    where = f"the section '{SQUARE_SECTION}' of {path}"
    tables = simple_tables(body, where)

    # Read the pads of each edge
    orders = [table for table in tables if table[0][:1] == ["edge"] and "counterclockwise" in table[0]]
    if len(orders) != 1:
        raise layout.CheckError(f"{where} has {len(orders)} tables of edge and counterclockwise order, not 1")
    header, rows = orders[0]
    if "pads" not in header:
        raise layout.CheckError(f"the order table of {where} has no pads column")
    count_column = header.index("pads")
    list_column = header.index("counterclockwise")
    edges = {}
    for row in rows:
        edge = row[0]
        if edge not in EDGES or edge in edges:
            raise layout.CheckError(f"the order table of {where} has a row of edge '{edge}'")
        entries = []
        for item in row[list_column].split(","):
            item = item.strip().replace("``", "")
            if item in SUPPLY_KINDS.values():
                entries.append(item)
            elif re.fullmatch(r"\w+(\[\d+(\.\.\d+)?\])?", item):
                entries.extend(expand(item))
            else:
                raise layout.CheckError(f"can't read the pad '{item}' of the {edge} edge in {where}")
        if not row[count_column].isdigit() or int(row[count_column]) != len(entries):
            raise layout.CheckError(f"the {edge} edge of {where} lists {len(entries)} pads, "
                                    f"its count says {row[count_column]}")
        edges[edge] = entries
    missing = [edge for edge in EDGES if edge not in edges]
    if missing:
        raise layout.CheckError(f"the order table of {where} has no row of the {', '.join(missing)} edge")

    # Read the supply instances of each edge
    pairs = [table for table in tables if table[0][:1] == ["edge"] and set(PAIR_KINDS) <= set(table[0])]
    if len(pairs) != 1:
        raise layout.CheckError(f"{where} has {len(pairs)} tables of edge, I/O pair and core pair, not 1")
    header, rows = pairs[0]
    supplies = {}
    seen = set()
    for row in rows:
        edge = row[0]
        if edge not in EDGES or edge in supplies:
            raise layout.CheckError(f"the supply table of {where} has a row of edge '{edge}'")
        supplies[edge] = []
        for column, kinds in PAIR_KINDS.items():
            names = re.findall(r"``(\w+)``", row[header.index(column)])
            if len(names) != len(kinds) or seen & set(names):
                raise layout.CheckError(f"can't read the {column} of the {edge} edge in {where}")
            seen.update(names)
            supplies[edge].extend(zip(kinds, names))
        listed = sorted(entry for entry in edges[edge] if entry in SUPPLY_KINDS.values())
        if sorted(kind for kind, _ in supplies[edge]) != listed:
            raise layout.CheckError(f"the two tables of {where} give the {edge} edge different supplies")
    missing = [edge for edge in EDGES if edge not in supplies]
    if missing:
        raise layout.CheckError(f"the supply table of {where} has no row of the {', '.join(missing)} edge")
    return edges, supplies, read_pad_cells(text, path)


def counterclockwise(point, edge):
    """Distance along an edge, growing counterclockwise around the die."""
    x, y = point
    return {"bottom": x, "right": y, "top": -x, "left": -y}[edge]


def square_edges(pads):
    """The pads of each edge in counterclockwise order."""
    return {edge: sorted((pad for pad in pads if pad["side"] == edge),
                         key=lambda pad: counterclockwise(pad["center"], edge))
            for edge in EDGES}


def instance_of(pad):
    """The pad's own instance, above the kit cell."""
    return pad["name"].split(".")[0]


def bond_pads(design, library):
    """The DEF's bond pads, each with its centre and the net of its pin."""
    net_of_pin = layout.net_index(design)
    bonds = []
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None or component.box is None or macro.kind.split()[:1] != ["COVER"]:
            continue
        x0, y0, x1, y1 = component.box
        net = None
        for pin in macro.pins:
            net = net or net_of_pin.get((component.name, pin))
        bonds.append({"name": component.name, "master": component.master, "net": net,
                      "center": ((x0 + x1) / 2, (y0 + y1) / 2)})
    return bonds


def bond_by_net(design, pads, bonds, report):
    """Give each pad the nearest bond pad on its own net; return the count of faults.

    A supply pad's net is the one named after its kind, since the pad cell reaches it by a global connection.
    """
    faults = 0
    for pad in pads:
        pad["bond"] = None
        pad["net"] = pad["label"] if pad["label"] in SUPPLY_KINDS.values() else design.ports[pad["label"]]["net"]
    for bond in bonds:
        candidates = [pad for pad in pads if pad["net"] == bond["net"]]
        if not candidates:
            report(f"  FAULT: bond pad {bond['name']} is on net {bond['net']}, which no pad reaches")
            faults += 1
            continue
        nearest = min(candidates, key=lambda pad: (pad["center"][0] - bond["center"][0]) ** 2
                      + (pad["center"][1] - bond["center"][1]) ** 2)
        if nearest["bond"] is not None:
            report(f"  FAULT: pad {nearest['name']} has two bond pads, {nearest['bond']['name']} and {bond['name']}")
            faults += 1
            continue
        nearest["bond"] = bond
    return faults


def check_square_ring(design, library, plan_path, report):
    """Hold the pad ring to the square part's table; print each finding and return the count of faults."""
    edges, supplies, cells = read_square_plan(plan_path)
    report(f"plan: square part, {', '.join(f'{edge} {len(edges[edge])}' for edge in EDGES)} pads")
    pads = pad_ring(design, library, bond_by_place=False)
    bonds = bond_pads(design, library)
    report(f"bond pads: {len(bonds)}, each taken by the net of its pin")
    faults = bond_by_net(design, pads, bonds, report)

    # Count the pads
    signals = [pad for pad in pads if pad["label"] not in SUPPLY_KINDS.values()]
    report(f"pads: {len(pads)} ({len(signals)} signal, {len(pads) - len(signals)} supply)")
    faults += count_pads(design, pads, signals, report)

    # Check each edge in counterclockwise order
    die_x0, die_y0, die_x1, die_y1 = (value / design.units for value in design.die)
    homes = {name: edge for edge in EDGES for _, name in supplies[edge]}
    for edge, row in square_edges(pads).items():
        plan = edges[edge]
        instances = dict(supplies[edge])
        report(f"{edge} edge: {len(row)} pads, plan {len(plan)}")
        axis = "x um" if edge in ("bottom", "top") else "y um"
        report(f"  {'#':>3}  {axis:>7}  {'found':<28} {'plan':<28} pad cell")
        for index in range(max(len(row), len(plan))):
            pad = row[index] if index < len(row) else None
            expected = plan[index] if index < len(plan) else None
            problems = []
            if expected in SUPPLY_KINDS.values():
                wanted = f"{expected} {instances[expected]}"
            else:
                wanted = expected or "-"
            if pad is None:
                found, place, master = "-", "", ""
                problems.append("missing")
            else:
                place = f"{abs(counterclockwise(pad['center'], edge)):7.1f}"
                master = pad["master"]
                if pad["label"] in SUPPLY_KINDS.values():
                    found = f"{pad['label']} {instance_of(pad)}"
                else:
                    found = pad["label"]
                    cell = pad_cell(cells, pad["label"], design.ports[pad["label"]]["direction"])
                    if cell != master:
                        problems.append(f"pad cell should be {cell or 'none'}")
                if pad["label"] == expected and found != wanted:
                    home = homes.get(instance_of(pad))
                    problems.append(f"{instance_of(pad)} belongs on the {home} edge" if home
                                    else f"{instance_of(pad)} is on no edge of the plan")
                elif found != wanted:
                    problems.append("order")
                if pad["bond"] is None:
                    problems.append("no bond pad")
            mark = f"   <- FAULT: {', '.join(problems)}" if problems else ""
            report(f"  {index + 1:>3}  {place:>7}  {found:<28} {wanted:<28} {master:<22}{mark}".rstrip())
            if problems:
                faults += 1

        # Check the bond pads in the same order
        bonded = [pad for pad in row if pad["bond"] is not None]
        for pad in bonded:
            distances = {"bottom": pad["bond"]["center"][1] - die_y0, "top": die_y1 - pad["bond"]["center"][1],
                         "left": pad["bond"]["center"][0] - die_x0, "right": die_x1 - pad["bond"]["center"][0]}
            if min(distances, key=distances.get) != edge:
                report(f"  FAULT: the bond pad of {pad['label']} ({pad['bond']['name']}) is off the {edge} edge")
                faults += 1
        by_bond = sorted(bonded, key=lambda pad: counterclockwise(pad["bond"]["center"], edge))
        if [pad["name"] for pad in by_bond] != [pad["name"] for pad in bonded]:
            report(f"  FAULT: the {edge} edge's bond pads are not in the order of their pads")
            faults += 1
        else:
            report(f"  bond pads of the {edge} edge in the order of their pads: ok")
    return faults


def check_square_gds(design, library, gds_path, report):
    """Find each pad and bond pad of the DEF at the same place in the GDS; return the count of faults."""
    centres = gds_centres(design, library, gds_path, report)
    faults = check_gds_pads(pad_ring(design, library, bond_by_place=False), centres, report)
    bonds = bond_pads(design, library)
    missing = 0
    for bond in bonds:
        found = [centre for centre in centres.get(bond["master"], [])
                 if abs(centre[0] - bond["center"][0]) < 0.01 and abs(centre[1] - bond["center"][1]) < 0.01]
        if len(found) != 1:
            report(f"  FAULT: bond pad {bond['name']} is not at ({bond['center'][0]:.2f}, "
                   f"{bond['center'][1]:.2f}) in the GDS")
            missing += 1
    report(f"  {len(bonds) - missing} of {len(bonds)} bond pads of the DEF at their places in the GDS")
    masters = {bond["master"] for bond in bonds}
    placed = sum(len(centres.get(master, [])) for master in masters)
    if placed != len(bonds):
        report(f"  FAULT: the GDS has {placed} bond pads, the DEF {len(bonds)}")
        faults += 1
    return faults + missing


def main():
    parser = argparse.ArgumentParser(description="Check the pad ring and bonding order of a DEF against the plan.")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--config", default="flow/config.tcl", help="flow settings that list the LEF views")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--gds", help="final GDS, whose pads must lie where the DEF has them")
    parser.add_argument("--part", choices=("first", "square", "dd"), default="first",
                        help="the part whose pad ring the plan gives: the first part's bottom row (release 1.0 to "
                             "1.4), the square part's four edges (release 1.5), or the first package's ring on the "
                             "double-density part (release 1.6), whose bottom row must also keep the first part's "
                             "places")
    arguments = parser.parse_args()

    if arguments.part == "dd":
        os.environ["PACKAGE"] = "dd"
    try:
        print(f"bonding order: settings {arguments.config}")
        settings = layout.read_settings(arguments.config)
        library = layout.read_lefs(settings.get("lefs", []))
        print(f"bonding order: reading {arguments.def_path}")
        design = layout.read_def(arguments.def_path)
        layout.place_boxes(design, library)
        if arguments.part == "square":
            faults = check_square_ring(design, library, arguments.plan, print)
            if arguments.gds:
                faults += check_square_gds(design, library, arguments.gds, print)
            else:
                print("bonding order: no GDS given, so only the DEF is checked")
        else:
            faults = check_ring(design, library, arguments.plan, print)
            if arguments.part == "dd":
                faults += check_first_row(design, library, first_part_settings(arguments.config), print)
            if arguments.gds:
                faults += check_gds(design, library, arguments.gds, print)
            else:
                print("bonding order: no GDS given, so only the DEF is checked")
    except layout.CheckError as error:
        print(f"bonding order: {error}")
        print("BONDING ORDER FAIL")
        return 1
    if faults:
        print(f"bonding order: {faults} faults")
        print("BONDING ORDER FAIL")
        return 1
    print("BONDING ORDER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
