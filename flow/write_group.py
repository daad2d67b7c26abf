#!/usr/bin/env python3
"""Write group of a part, as places relative to its pads."""

import argparse
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "lef")
# Each part's name in the table's header, and the command that writes its table
PARTS = {
    "square": ("the square part",
               "python3 flow/write_group.py --def build/square/flow/3_pdn.def --out flow/write_group.tsv"),
    "dd": ("the double-density part",
           "python3 flow/write_group.py --part dd --def build/dd/flow/3_pdn.def --out flow/write_group_dd.tsv"),
}

PHY = "u_core.u_phy."
LINE = PHY + "u_write_line."
CLOCK_GATE = PHY + "u_dqs_gate.u_icg"
ENABLE = re.compile(re.escape(PHY) + r"dqs_en_q\b")
TAP = re.compile(re.escape(PHY) + r"write_tap\[(\d+)\]")
STROBE = "nand_dqs"
DATA = [f"nand_io[{bit}]" for bit in range(8)]
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")

# Free sites between neighbouring cells, for the detailed placer and pin access
GAP_SITES = 2
# The group spans this width, centred on the DQS pad's c2p pin
SPAN_UM = 84.0


class WriteGroupError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    """Return {master: (width, height, {pin: (direction, [rects])})} in um."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise WriteGroupError(f"LEF {path} is missing")
        master = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = [0.0, 0.0, {}]
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[master][0] = float(words[1])
                masters[master][1] = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                masters[master][2][pin] = ["INPUT", []]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master][2][pin][0] = words[1]
            elif words[0] == "RECT" and pin is not None:
                masters[master][2][pin][1].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return masters


# DEF

class Design:
    def __init__(self):
        self.units = 1000
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pins_of = {}


def statements(handle, end):
    """Yield the statements of one DEF section, each joined onto one line."""
    text = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith(end):
            break
        text += " " + stripped
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    if not os.path.isfile(path):
        raise WriteGroupError(f"DEF {path} is missing")
    design = Design()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0 ;
                design.rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                for text in statements(handle, "END COMPONENTS"):
                    fields = text.split()
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                    design.components[unescape(fields[1])] = (
                        fields[2], (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)
            elif words[0] == "PINS":
                for text in statements(handle, "END PINS"):
                    fields = text.split()
                    design.ports[unescape(fields[1])] = unescape(fields[fields.index("NET") + 1])
            elif words[0] in ("NETS", "SPECIALNETS"):
                for text in statements(handle, "END " + words[0]):
                    net = unescape(text.split()[1])
                    head = text.split("+")[0].split(";")[0]
                    pins = [(unescape(instance), pin)
                            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head) if instance != "PIN"]
                    design.nets.setdefault(net, []).extend(pins)
                    for instance, pin in pins:
                        design.pins_of.setdefault(instance, {})[pin] = net
    if not design.rows or not design.components or not design.nets:
        raise WriteGroupError(f"DEF {path} lacks rows, components or nets")
    return design


# Netlist queries

def driver_of(design, masters, net, exclude=()):
    for instance, pin in design.nets.get(net, []):
        if instance in exclude:
            continue
        pins = masters[design.components[instance][0]][2]
        if pins.get(pin, ("INPUT",))[0] == "OUTPUT":
            return instance
    return None


def pad_of(design, port):
    net = design.ports.get(port)
    for instance, pin in design.nets.get(net, []):
        if pin == "pad" and design.components[instance][0].startswith("sg13g2_IOPad"):
            return instance
    raise WriteGroupError(f"port {port} has no pad")


def c2p_driver(design, masters, port):
    pad = pad_of(design, port)
    net = design.pins_of.get(pad, {}).get("c2p")
    driver = driver_of(design, masters, net, exclude=(pad,)) if net else None
    if driver is None:
        raise WriteGroupError(f"the c2p pin of {pad} has no driver")
    return driver


def delay_line(design, masters):
    """The write delay line's cells in signal order, from the NAND clock to the last mux."""
    cells = sorted(name for name in design.components if name.startswith(LINE))
    inputs = {}
    for name in cells:
        pins = masters[design.components[name][0]][2]
        nets = [net for pin, net in design.pins_of.get(name, {}).items() if pins[pin][0] == "INPUT"]
        inputs[name] = {driver_of(design, masters, net) for net in nets} & set(cells)

    # Take the line in order, with exactly one cell ready at each step
    order = []
    while len(order) < len(cells):
        ready = [name for name in cells if name not in order and inputs[name] <= set(order)]
        if len(ready) != 1:
            raise WriteGroupError(f"the write line does not form one chain after {order[-1:]}: ready {ready}")
        order.append(ready[0])
    return order


def members(design, masters):
    line = delay_line(design, masters)
    if len(line) != 24:
        raise WriteGroupError(f"the write line has {len(line)} cells, not 24")
    if CLOCK_GATE not in design.components:
        raise WriteGroupError(f"no clock gate {CLOCK_GATE}")
    last_net = design.pins_of.get(CLOCK_GATE, {}).get("CLK")
    if driver_of(design, masters, last_net) != line[-1]:
        raise WriteGroupError(f"{line[-1]} does not drive the clock pin of {CLOCK_GATE}")
    taps = sorted((int(TAP.match(name).group(1)), name) for name in design.components if TAP.match(name))
    enables = [name for name in design.components if ENABLE.match(name)]
    if [index for index, _ in taps] != [0, 1, 2, 3] or len(enables) != 1:
        raise WriteGroupError(f"expected write_tap[0..3] and one dqs_en_q, found {taps} and {enables}")

    # Take a tie cell that serves the clock gate alone
    ties = []
    for net in design.pins_of[CLOCK_GATE].values():
        driver = driver_of(design, masters, net)
        if driver and design.components[driver][0] in TIE_CELLS and len(design.nets[net]) == 2:
            ties.append(driver)
    output_gate = c2p_driver(design, masters, STROBE)
    return line, ties, enables[0], [name for _, name in taps], output_gate


# Places

class Grid:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.site = design.rows[0][4]
        self.x0 = min(row[0] for row in design.rows)
        self.y0 = min(row[1] for row in design.rows)
        self.height = sorted({row[1] for row in design.rows})[1] - self.y0
        self.taken = []

    def width(self, master):
        return round(self.masters[master][0] * self.design.units)

    def snap(self, x):
        return self.x0 + round((x - self.x0) / self.site) * self.site

    def row(self, index, x, width):
        """The orientation of row 'index' where it holds [x, x + width), or an error."""
        y = self.y0 + index * self.height
        for rx, ry, orient, count, step in self.design.rows:
            if ry == y and rx <= x and x + width <= rx + count * step and (x - rx) % step == 0:
                return y, orient
        raise WriteGroupError(f"no row {index} holds {x / self.design.units:.2f} to "
                              f"{(x + width) / self.design.units:.2f} um on the site grid")

    def place(self, name, master, index, x):
        width = self.width(master)
        y, orient = self.row(index, x, width)
        for other, ox, oy, owidth in self.taken:
            if oy == y and x < ox + owidth + GAP_SITES * self.site and ox < x + width + GAP_SITES * self.site:
                raise WriteGroupError(f"{name} comes within {GAP_SITES} sites of {other}")
        self.taken.append((name, x, y, width))
        return (name, master, x, y, orient)


def lay_out(design, masters):
    line, ties, enable, taps, output_gate = members(design, masters)
    grid = Grid(design, masters)
    gap = GAP_SITES * grid.site
    master = {name: design.components[name][0] for name in design.components}

    # Find the DQS pad's anchor and c2p pin
    pad = pad_of(design, STROBE)
    pad_x, _, pad_orient = design.components[pad][1]
    pad_width, _, pad_pins = masters[master[pad]]
    pin_x = sum((rect[0] + rect[2]) / 2 for rect in pad_pins["c2p"][1]) / len(pad_pins["c2p"][1])
    if pad_orient == "FN":
        pin_x = pad_width - pin_x
    elif pad_orient != "N":
        raise WriteGroupError(f"{pad} is {pad_orient}, not on the bottom edge")
    c2p = pad_x + round(pin_x * design.units)
    left = c2p - round(SPAN_UM / 2 * design.units)
    right = c2p + round(SPAN_UM / 2 * design.units)
    print(f"write_group: {pad} c2p pin at x {c2p / design.units:.3f} um, group from "
          f"{left / design.units:.2f} to {right / design.units:.2f} um")

    # Put the output gate under the c2p pin, the clock gate and last mux to its left
    if output_gate == CLOCK_GATE:
        print(f"write_group: the clock gate drives the c2p pin of {pad} itself")
        bottom = [line[-1], CLOCK_GATE, enable] + ties
    else:
        bottom = [line[-1], CLOCK_GATE, output_gate, enable] + ties
    centred = output_gate
    offset = sum(grid.width(master[name]) + gap for name in bottom[:bottom.index(centred)])
    x = grid.snap(c2p - grid.width(master[centred]) // 2) - offset

    # Fill row 0 leftwards with the line's last taps
    remaining = line[:-1]
    while remaining and x - gap - grid.width(master[remaining[-1]]) >= left:
        name = remaining.pop()
        bottom.insert(0, name)
        x -= grid.width(master[name]) + gap
    rows = [(bottom, x)]
    end = x + sum(grid.width(master[name]) + gap for name in bottom) - gap

    # Fill the rest of row 0 with tap registers
    registers = list(taps)
    while registers and end + gap + grid.width(master[registers[-1]]) <= right:
        name = registers.pop()
        bottom.append(name)
        end += gap + grid.width(master[name])

    # Wind the rest of the line up the rows, turning at each end, then the other tap registers
    rightwards = True
    while remaining or registers:
        cells = []
        span = x if rightwards else rows[-1][1] + sum(grid.width(master[name]) + gap for name in rows[-1][0]) - gap
        room = right - span if rightwards else span - left
        used = 0
        for source in (remaining, registers):
            while source and used + grid.width(master[source[-1]]) <= room:
                cells.append(source.pop())
                used += grid.width(master[cells[-1]]) + gap
        if not cells:
            raise WriteGroupError("the group does not fit its span")
        used -= gap
        if rightwards:
            rows.append((cells, span))
        else:
            rows.append((cells[::-1], span - used))
        rightwards = not rightwards

    places = []
    for index, (cells, start) in enumerate(rows):
        x = start
        for name in cells:
            places.append(grid.place(name, master[name], index, x))
            x += grid.width(master[name]) + gap
    anchor = pad_x + round(pad_width * design.units) // 2
    group = [(f"c2p:{STROBE}" if name == output_gate else name, cell_master, STROBE, x - anchor, y - grid.y0, orient)
             for name, cell_master, x, y, orient in places]

    # Put each DQ output gate in row 0 at its pad's centre
    # The first package's nand_io[0] pad is centred on the core's left edge, so a gate is kept inside the row.
    row_end = max(row[0] + row[3] * row[4] for row in design.rows if row[1] == grid.y0)
    for port in DATA:
        pad = pad_of(design, port)
        gate = c2p_driver(design, masters, port)
        anchor = design.components[pad][1][0] + round(masters[master[pad]][0] * design.units) // 2
        width = grid.width(master[gate])
        x = min(max(grid.snap(anchor - width // 2), grid.x0), row_end - width)
        name, cell_master, x, y, orient = grid.place(gate, master[gate], 0, x)
        group.append((f"c2p:{port}", cell_master, port, x - anchor, y - grid.y0, orient))
        print(f"write_group: {port} output gate {gate} ({cell_master})")
    print(f"write_group: {STROBE} output gate {output_gate} ({master[output_gate]}), clock gate tie cells "
          f"{ties or 'none of its own'}")
    print(f"write_group: {len(places)} cells at {STROBE} in {len(rows)} rows, {len(DATA)} at the DQ pads")
    return group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", choices=sorted(PARTS), default="square",
                        help="the part whose floorplan the DEF holds (default: square)")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the part's floorplan")
    parser.add_argument("--lef", action="append",
                        help="LEF of the standard cells and pads (default: the platform's)")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    lefs = arguments.lef or [os.path.join(PLATFORM, "sg13g2_stdcell.lef"), os.path.join(PLATFORM, "sg13g2_io.lef")]
    try:
        masters = read_lef(lefs)
        design = read_def(arguments.def_path)
        group = lay_out(design, masters)
    except WriteGroupError as error:
        print(f"write_group: {error}")
        return 1

    # Write the table
    scale = design.units
    part, command = PARTS[arguments.part]
    with open(arguments.out, "w") as out:
        out.write(f"# Write group of {part}: each cell's lower left corner from its pad's centre on the\n")
        out.write("# core's bottom edge. c2p:PORT is the cell that drives the c2p pin of PORT's pad.\n")
        out.write(f"# Generated by flow/write_group.py ({command}); do not edit.\n")
        out.write("# cell\tmaster\tanchor\tdx_um\tdy_um\torientation\n")
        for name, master, anchor, dx, dy, orient in group:
            out.write(f"{name}\t{master}\t{anchor}\t{dx / scale:.3f}\t{dy / scale:.3f}\t{orient}\n")
    print(f"write_group: wrote {len(group)} cells to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
