#!/usr/bin/env python3
# NAND PHY strobe windows, from the kit's Liberty tables or from a routed layout

import argparse
import bisect
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "checks", "strobe_window.tcl")
LAYOUT_CORNERS = ("slow", "fast")
TAP_LINE = re.compile(r"^tap (\d+) setup (-?[\d.]+) hold (-?[\d.]+) enable_setup (-?[\d.]+) "
                      r"enable_hold (-?[\d.]+) strobe (-?[\d.]+)$")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_%s.lib")
PAD_LIB = os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_%s.lib")
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_3p0V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p2V_3p3V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_3p6V_m40C"),
}

# Board, derating and bus figures
PERIOD = 20.0
WINDOW = 2.0
READ_SKEW = 1.0
TDQSS = 0.25 * PERIOD
LATE = 1.05
EARLY = 0.95
SETUP_UNCERTAINTY = 0.25
HOLD_UNCERTAINTY = 0.05
BOARD_LOAD = 8.0
BOARD_EDGE = 1.0
WIRE = 0.003
LEAF_SLEW = 0.15
THRESHOLD = 0.1
TAP_RESET = 8

# Read strobe tree from the line to the capture flops, until placement gives it
CAPTURE_TREE = {"slow": 0.60, "typical": 0.38, "fast": 0.25}


def read_groups(text):
    """Parse Liberty text into nested groups of (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([\w.]+)\s*\(([^)]*)\)\s*\{|(\})|([\w.]+)\s*:\s*([^;]*);|([\w.]+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;)')
    root = ("root", "", {}, [])
    stack = [root]
    pos = 0
    while pos < len(text):
        match = token.match(text, pos)
        if not match:
            if text[pos:].strip() == "":
                break
            raise ValueError("cannot read Liberty near: %r" % text[pos:pos + 60])
        pos = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2][match.group(6)] = match.group(7)
    return root


def cell_text(text, cell):
    start = text.index("cell (%s)" % cell)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError(cell)


def numbers(value):
    return [float(x) for x in re.findall(r"[-0-9.eE+]+", value.replace('"', " "))]


def table(group):
    first = numbers(group[2]["index_1"])
    second = numbers(group[2]["index_2"])
    flat = numbers(group[2]["values"])
    rows = [flat[k * len(second):(k + 1) * len(second)] for k in range(len(first))]
    return first, second, rows


def axis_position(axis, x):
    k = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    return k - 1, (x - axis[k - 1]) / (axis[k] - axis[k - 1])


def look_up(lookup, x, y):
    first, second, rows = lookup
    a, fa = axis_position(first, x)
    b, fb = axis_position(second, y)
    top = rows[a][b] + fb * (rows[a][b + 1] - rows[a][b])
    bottom = rows[a + 1][b] + fb * (rows[a + 1][b + 1] - rows[a + 1][b])
    return top + fa * (bottom - top)


class Cell:
    def __init__(self, text, name):
        self.name = name
        self.root = read_groups(cell_text(text, name))[3][0]

    def pin(self, name):
        for group in self.root[3]:
            if group[0] == "pin" and group[1] == name:
                return group
        raise ValueError("%s has no pin %s" % (self.name, name))

    def capacitance(self, name):
        return float(self.pin(name)[2]["capacitance"])

    def arc(self, output, related, kinds=("combinational", None)):
        """Delay and slew tables of an arc, worst of its conditional groups."""
        found = {}
        for group in self.pin(output)[3]:
            if group[0] != "timing" or group[2].get("related_pin") != related:
                continue
            if group[2].get("timing_type") not in kinds and "timing_type" in group[2]:
                continue
            for child in group[3]:
                if child[0] in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    found.setdefault(child[0], []).append(table(child))
        if "cell_rise" not in found or "cell_fall" not in found:
            raise ValueError("%s has no arc %s to %s" % (self.name, related, output))
        return Arc(found)

    def constraint(self, pin, related, kind):
        for group in self.pin(pin)[3]:
            if group[0] == "timing" and group[2].get("related_pin") == related and group[2].get("timing_type") == kind:
                return [table(child) for child in group[3] if child[0] in ("rise_constraint", "fall_constraint")]
        raise ValueError("%s has no %s on %s" % (self.name, kind, pin))


class Arc:
    def __init__(self, tables):
        self.tables = tables

    def value(self, kind, slew, load):
        return max(look_up(t, slew, load) for t in self.tables[kind])

    def step(self, edge, load):
        """Carry a (rise, fall) arrival and slew pair through a positive unate arc."""
        (rise, fall), (slew_rise, slew_fall) = edge
        return ((rise + self.value("cell_rise", slew_rise, load), fall + self.value("cell_fall", slew_fall, load)),
                (self.value("rise_transition", slew_rise, load), self.value("fall_transition", slew_fall, load)))


def start(slew):
    return (0.0, 0.0), (slew, slew)


class Corner:
    def __init__(self, corner):
        cells, pads = CORNERS[corner]
        with open(CELL_LIB % cells) as handle:
            text = handle.read()
        with open(PAD_LIB % pads) as handle:
            pad_text = handle.read()
        self.name = corner
        self.delay = {size: Cell(text, "sg13g2_dlygate4sd%d_1" % size) for size in (1, 2, 3)}
        self.mux = Cell(text, "sg13g2_mux2_1")
        self.gate = Cell(text, "sg13g2_slgcp_1")
        self.flop = Cell(text, "sg13g2_dfrbpq_1")
        self.xor = Cell(text, "sg13g2_xor2_1")
        self.or2 = Cell(text, "sg13g2_or2_1")
        self.inout = Cell(pad_text, "sg13g2_IOPadInOut16mA")
        self.out = Cell(pad_text, "sg13g2_IOPadOut16mA")
        self.delay_arc = {size: cell.arc("X", "A") for size, cell in self.delay.items()}
        self.delay_cap = {size: cell.capacitance("A") for size, cell in self.delay.items()}

    def chain(self, edge, sizes, last_load):
        for k, size in enumerate(sizes):
            load = (self.delay_cap[sizes[k + 1]] if k + 1 < len(sizes) else last_load) + WIRE
            edge = self.delay_arc[size].step(edge, load)
        return edge

    def cell_delay(self, size):
        (rise, fall), _ = self.chain(start(LEAF_SLEW), [size] * 10, self.delay_cap[size])
        return (rise + fall) / 20.0

    def write_line(self, base, step, tap, edge=None):
        """clk_nand through the base cells and the four tap stages to the strobe gate's CLK pin."""
        edge = edge or start(LEAF_SLEW)
        node_load = self.delay_cap[3] + self.mux.capacitance("A0") + WIRE
        edge = self.chain(edge, [3] * base, node_load - WIRE)
        for bit in range(4):
            last = self.gate.capacitance("CLK") if bit == 3 else node_load - WIRE
            if tap >> bit & 1:
                through = self.chain(edge, [3] * (step << bit), self.mux.capacitance("A1"))
                edge = self.mux.arc("X", "A1").step(through, last + WIRE)
            else:
                edge = self.mux.arc("X", "A0").step(edge, last + WIRE)
        return edge

    def dqs(self, base, step, tap):
        edge = self.write_line(base, step, tap)
        edge = self.gate.arc("GCLK", "CLK").step(edge, self.inout.capacitance("c2p") + WIRE)
        return self.inout.arc("pad", "c2p").step(edge, BOARD_LOAD)

    def forwarded_clock(self, cells):
        edge = self.chain(start(LEAF_SLEW), [3] * cells, self.mux.capacitance("A1"))
        edge = self.mux.arc("X", "A1").step(edge, self.or2.capacitance("A") + WIRE)
        edge = self.or2.arc("X", "A").step(edge, self.out.capacitance("c2p") + WIRE)
        return self.out.arc("pad", "c2p").step(edge, BOARD_LOAD)

    def launch(self, gate, gate_pin, pad):
        """Flop, one gate and a pad. Returns the latest and earliest arrival over both edges."""
        edge = self.flop.arc("Q", "CLK", ("rising_edge",)).step(start(LEAF_SLEW), gate.capacitance(gate_pin) + WIRE)
        edge = gate.arc("X", gate_pin).step(edge, pad.capacitance("c2p") + WIRE)
        edge = pad.arc("pad", "c2p").step(edge, BOARD_LOAD)
        return max(edge[0]), min(edge[0])

    def pad_input(self, load):
        arc = self.inout.arc("p2c", "pad")
        return arc.value("cell_rise", BOARD_EDGE, load), arc.value("cell_fall", BOARD_EDGE, load)

    def flop_margin(self, kind):
        return max(look_up(t, 0.2, 0.2) for t in self.flop.constraint("D", "CLK", kind))

    def gate_margin(self, kind):
        return max(look_up(t, 0.2, 0.1) for t in self.gate.constraint("GATE", "CLK", kind))

    def enable(self):
        """Latest and earliest arrival of the strobe enable at the gate, from the clk_nand leaf."""
        edge = self.flop.arc("Q", "CLK", ("rising_edge",)).step(start(LEAF_SLEW), self.gate.capacitance("GATE") + WIRE)
        return max(edge[0]), min(edge[0])

    def read_strobe(self, long_cells, medium_cells):
        rise, fall = self.pad_input(self.gate.capacitance("CLK") + WIRE)
        edge = ((rise, fall), (0.3, 0.3))
        edge = self.gate.arc("GCLK", "CLK").step(edge, self.delay_cap[3] + WIRE)
        edge = self.chain(edge, [3] * long_cells + [2] * medium_cells, self.mux.capacitance("A0"))
        edge = self.mux.arc("X", "A0").step(edge, 0.02)
        return max(edge[0]) + CAPTURE_TREE[self.name], min(edge[0]) + CAPTURE_TREE[self.name]


def phy_parameters():
    with open(os.path.join(ROOT, "rtl", "nand_phy.sv")) as handle:
        text = handle.read()
    return {name: int(value) for name, value in re.findall(r"parameter int (\w+)\s*=\s*(\d+)", text)}


def write_checks(corner, base, step, tap):
    dqs = corner.dqs(base, step, tap)
    dq_late, dq_early = corner.launch(corner.xor, "A", corner.inout)
    setup = []
    hold = []
    for k in (0, 1):
        arrival = dqs[0][k]
        setup.append(EARLY * arrival - LATE * dq_late - WINDOW - SETUP_UNCERTAINTY)
        hold.append(PERIOD / 2 + EARLY * dq_early - LATE * arrival - WINDOW - HOLD_UNCERTAINTY)
    return min(setup), min(hold)


def enable_checks(corner, parameters):
    """The gate takes dqs_en_q on the same cycle's delayed edge: setup at the shortest tap, hold at the longest."""
    base = parameters["WRITE_BASE_CELLS"]
    step = parameters["WRITE_STEP_CELLS"]
    late, early = corner.enable()
    shortest = min(corner.write_line(base, step, 0)[0])
    longest = max(corner.write_line(base, step, 15)[0])
    setup = EARLY * shortest - LATE * late - corner.gate_margin("setup_rising") - SETUP_UNCERTAINTY
    hold = PERIOD + EARLY * early - LATE * longest - corner.gate_margin("hold_rising") - HOLD_UNCERTAINTY
    return setup, hold


def evaluate(corner, parameters, tap):
    base = parameters["WRITE_BASE_CELLS"]
    step = parameters["WRITE_STEP_CELLS"]
    result = {}
    result["write setup"], result["write hold"] = write_checks(corner, base, step, tap)
    result["enable setup, tap 0"], result["enable hold, tap 15"] = enable_checks(corner, parameters)

    # tDQSS against the forwarded CLK, both edges
    dqs = corner.dqs(base, step, tap)[0]
    clock = corner.forwarded_clock(parameters["CLOCK_LONG_CELLS"])[0]
    result["tDQSS late"] = min(TDQSS - (LATE * dqs[k] - EARLY * clock[k]) - SETUP_UNCERTAINTY for k in (0, 1))
    result["tDQSS early"] = min(TDQSS - (LATE * clock[k] - EARLY * dqs[k]) - SETUP_UNCERTAINTY for k in (0, 1))

    # Commands launched on the falling edge, latched by CLK's next rising edge
    dq_late, dq_early = corner.launch(corner.xor, "A", corner.inout)
    pin_late, pin_early = corner.launch(corner.or2, "A", corner.out)
    command_late = max(dq_late, pin_late)
    command_early = min(dq_early, pin_early)
    result["command setup"] = PERIOD / 2 + EARLY * clock[0] - LATE * command_late - WINDOW - SETUP_UNCERTAINTY
    result["command hold"] = PERIOD / 2 + EARLY * command_early - LATE * clock[0] - WINDOW - HOLD_UNCERTAINTY

    # Read capture on the delayed strobe, DQ within READ_SKEW of each edge
    strobe_late, strobe_early = corner.read_strobe(parameters["READ_LONG_CELLS"], parameters["READ_MEDIUM_CELLS"])
    dq_rise, dq_fall = corner.pad_input(corner.flop.capacitance("D") + WIRE)
    result["read setup"] = (EARLY * strobe_early - READ_SKEW - LATE * max(dq_rise, dq_fall)
                            - corner.flop_margin("setup_rising") - SETUP_UNCERTAINTY)
    result["read hold"] = (PERIOD / 2 - READ_SKEW + EARLY * min(dq_rise, dq_fall) - LATE * strobe_late
                           - corner.flop_margin("hold_rising") - HOLD_UNCERTAINTY)
    result["write line"] = sum(corner.write_line(parameters["WRITE_BASE_CELLS"], parameters["WRITE_STEP_CELLS"], tap)[0]) / 2
    return result


def centre_tap(corner, parameters):
    """The tap whose smaller write margin is largest."""
    margins = [write_checks(corner, parameters["WRITE_BASE_CELLS"], parameters["WRITE_STEP_CELLS"], tap) for tap in range(16)]
    best = max(range(16), key=lambda tap: min(margins[tap]))
    passing = [tap for tap in range(16) if min(margins[tap]) >= 0.0]
    return best, margins, passing


def rst_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def run_session(corner, arguments):
    """Time the write line at every tap of the routed layout at one corner, in a session of its own."""
    log = os.path.join(arguments.out, "%s.log" % corner)
    os.makedirs(arguments.out, exist_ok=True)
    if corner not in arguments.spef:
        print("%s: no parasitics given (--spef %s=FILE)" % (corner, corner))
        return None
    for what, path in (("layout", arguments.layout), ("parasitics", arguments.spef[corner])):
        if not os.path.isfile(path):
            print("%s: %s %s is missing" % (corner, what, path))
            return None
    environment = dict(os.environ, STROBE_CORNER=corner, STROBE_DB=os.path.abspath(arguments.layout),
                       STROBE_SPEF=os.path.abspath(arguments.spef[corner]))
    command = [arguments.timer, "-exit", SESSION]
    print("%s: %s > %s" % (corner, " ".join(command), log), flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("%s: the timing session did not run: %s" % (corner, error))
        return None
    if result.returncode != 0:
        print("%s: the timing session failed (exit %d), see %s" % (corner, result.returncode, log))
        return None
    return log


def read_session(corner, log):
    """Taps of one session log, or None with the reason printed."""
    if log is None:
        return None
    if not os.path.isfile(log):
        print("%s: session log %s is missing" % (corner, log))
        return None
    taps = {}
    done = False
    with open(log, errors="replace") as handle:
        for line in handle:
            line = line.strip()
            if line == "strobe taps done":
                done = True
            elif line.startswith("sign-off tap "):
                match = re.match(r"^sign-off tap (\d+)$", line)
                if not match:
                    print("%s: unparsed line in %s: %s" % (corner, log, line))
                    return None
                taps["signoff"] = int(match.group(1))
            elif line.startswith("tap "):
                match = TAP_LINE.match(line)
                if not match:
                    print("%s: unparsed line in %s: %s" % (corner, log, line))
                    return None
                values = [float(v) for v in match.groups()[1:]]
                taps[int(match.group(1))] = dict(zip(("setup", "hold", "enable_setup", "enable_hold", "strobe"), values))
    if not done:
        print("%s: session log %s ends early (no closing line)" % (corner, log))
        return None
    if "signoff" not in taps:
        print("%s: session log %s names no sign-off tap" % (corner, log))
        return None
    tap_numbers = [key for key in taps if key != "signoff"]
    if sorted(tap_numbers) != list(range(16)):
        print("%s: session log %s lacks taps %s" % (corner, log, sorted(set(range(16)) - set(tap_numbers))))
        return None
    return taps


def tap_passes(result):
    return all(result[k] >= 0.0 for k in ("setup", "hold", "enable_setup", "enable_hold"))


def layout_windows(arguments, parameters):
    """Passing taps and window of each corner on the routed layout. Returns the list of faults."""
    faults = []
    estimate = {}
    for name in LAYOUT_CORNERS:
        print("reading the %s corner's Liberty for the estimate" % name, flush=True)
        estimate[name] = centre_tap(Corner(name), parameters)[2]
    for corner in LAYOUT_CORNERS:
        if arguments.session:
            log = arguments.session.get(corner)
            if log is None:
                print("%s: no session log given (--session %s=LOG)" % (corner, corner))
        else:
            log = run_session(corner, arguments)
        if log is not None:
            print("%s: reading %s" % (corner, log), flush=True)
        taps = read_session(corner, log)
        if taps is None:
            faults.append("%s: no tap results" % corner)
            continue
        rows = []
        for tap in range(16):
            result = taps[tap]
            rows.append([str(tap), "%.2f" % result["strobe"], "%.2f" % result["setup"], "%.2f" % result["hold"],
                         "%.2f" % result["enable_setup"], "%.2f" % result["enable_hold"],
                         "pass" if tap_passes(result) else "fail"])
        print()
        print(rst_table(["tap", "DQS (ns)", "write setup", "write hold", "enable setup", "enable hold", "%s corner" % corner],
                        rows))
        passing = [tap for tap in range(16) if tap_passes(taps[tap])]
        liberty = ", ".join(map(str, estimate[corner])) or "none"
        if not passing:
            print("%s: no passing tap; the Liberty estimate passes taps %s" % (corner, liberty))
            faults.append("%s: no passing tap" % corner)
            continue
        earliest = min(taps[tap]["strobe"] - taps[tap]["setup"] for tap in passing)
        latest = max(taps[tap]["strobe"] + taps[tap]["hold"] for tap in passing)
        middle = passing[len(passing) // 2]
        gaps = [tap for tap in range(passing[0], passing[-1] + 1) if tap not in passing]
        print("%s: taps %d to %d pass (%d of 16), DQS at %.2f to %.2f ns; DQS may land from %.2f to %.2f ns, a window "
              "of %.2f ns; training sets tap %d; the Liberty estimate passes taps %s" % (
                  corner, passing[0], passing[-1], len(passing), taps[passing[0]]["strobe"],
                  taps[passing[-1]]["strobe"], earliest, latest, latest - earliest, middle, liberty))
        if gaps:
            print("%s: taps %s inside the window fail" % (corner, ",".join(map(str, gaps))))
            faults.append("%s: the passing taps are not contiguous" % corner)
        if taps["signoff"] != middle:
            print("%s: the constraints time tap %d, not the trained tap %d" % (corner, taps["signoff"], middle))
            faults.append("%s: sign-off times tap %d where training sets tap %d" % (corner, taps["signoff"], middle))
        else:
            print("%s: the constraints time the trained tap %d" % (corner, middle))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Strobe windows of the NAND PHY at the slow, typical and fast corners")
    parser.add_argument("--write-base", type=int, help="override WRITE_BASE_CELLS of rtl/nand_phy.sv")
    parser.add_argument("--write-step", type=int, help="override WRITE_STEP_CELLS of rtl/nand_phy.sv")
    parser.add_argument("--layout", help="routed database whose write line is timed at every tap")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of the slow and the fast corner")
    parser.add_argument("--session", action="append", default=[], metavar="CORNER=LOG",
                        help="judge the log of an earlier timing session instead of running one")
    parser.add_argument("--timer", default=os.environ.get("LAYOUT", "openroad"),
                        help="command that runs the timing session (default: $LAYOUT, else openroad)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "strobe_window"))
    options = parser.parse_args()
    options.spef = dict(item.split("=", 1) for item in options.spef)
    options.session = dict(item.split("=", 1) for item in options.session)

    parameters = phy_parameters()
    if options.write_base is not None:
        parameters["WRITE_BASE_CELLS"] = options.write_base
    if options.write_step is not None:
        parameters["WRITE_STEP_CELLS"] = options.write_step
    print("line parameters: %s" % ", ".join("%s %d" % kv for kv in sorted(parameters.items())), flush=True)

    # Routed layout, with the Liberty estimate as a cross-check
    if options.layout or options.session:
        faults = layout_windows(options, parameters)
        print()
        for fault in faults:
            print("FAIL %s" % fault)
        if faults:
            print("strobe windows on the layout: FAIL, %d faults" % len(faults))
            return 1
        print("strobe windows on the layout: every corner has passing taps")
        return 0

    corners = {}
    for name in CORNERS:
        print("reading the %s corner" % name, flush=True)
        corners[name] = Corner(name)

    # Cells and taps
    print()
    print(rst_table(["cell", "slow (ns)", "typical (ns)", "fast (ns)"],
                    [["sg13g2_dlygate4sd%d_1" % size] + ["%.3f" % corners[c].cell_delay(size) for c in CORNERS]
                     for size in (3, 2, 1)]))

    centres = {}
    tap_rows = []
    for name, corner in corners.items():
        centres[name] = centre_tap(corner, parameters)
    for tap in range(16):
        row = [str(tap), str(parameters["WRITE_BASE_CELLS"] + parameters["WRITE_STEP_CELLS"] * tap)]
        for name, corner in corners.items():
            line = evaluate(corner, parameters, tap)["write line"]
            setup, hold = centres[name][1][tap]
            row.append("%.2f" % line)
            row.append("%.2f / %.2f" % (setup, hold))
        tap_rows.append(row)
    print()
    print(rst_table(["tap", "cells", "slow line", "slow setup / hold", "typical line", "typical setup / hold",
                     "fast line", "fast setup / hold"], tap_rows))

    # Fixed lines
    fixed = []
    for name, corner in corners.items():
        clock = corner.chain(start(LEAF_SLEW), [3] * parameters["CLOCK_LONG_CELLS"], corner.mux.capacitance("A1"))
        read = corner.chain(start(0.3), [3] * parameters["READ_LONG_CELLS"] + [2] * parameters["READ_MEDIUM_CELLS"],
                            corner.mux.capacitance("A0"))
        fixed.append([name, "%.2f" % (sum(clock[0]) / 2), "%.2f" % (sum(read[0]) / 2)])
    print()
    print(rst_table(["corner", "clock line (ns)", "read line (ns)"], fixed))

    # The estimate's best taps and every check at them; sign-off times the taps of the routed layout
    signoff = {"slow": centres["slow"][0], "fast": centres["fast"][0]}
    results = {name: evaluate(corners[name], parameters, signoff[name]) for name in signoff}
    print()
    print("best taps of the estimate: slow %d, fast %d; typical centre %d; passing taps: slow %s, typical %s, fast %s" % (
        signoff["slow"], signoff["fast"], centres["typical"][0],
        ",".join(map(str, centres["slow"][2])), ",".join(map(str, centres["typical"][2])), ",".join(map(str, centres["fast"][2]))))
    checks = [k for k in results["slow"] if k != "write line"]
    print()
    print(rst_table(["check (slack)", "slow, tap %d (ns)" % signoff["slow"], "fast, tap %d (ns)" % signoff["fast"]],
                    [[k, "%.2f" % results["slow"][k], "%.2f" % results["fast"][k]] for k in checks]))

    # Hold every margin to the threshold and the reset tap to the typical centre
    failures = []
    for name, result in results.items():
        for k in checks:
            if result[k] < THRESHOLD:
                failures.append("%s %s slack %.2f ns is under %.2f ns" % (name, k, result[k], THRESHOLD))
    if centres["typical"][0] != TAP_RESET:
        failures.append("typical centre tap is %d, not the reset value %d" % (centres["typical"][0], TAP_RESET))
    print()
    for failure in failures:
        print("FAIL %s" % failure)
    print("strobe windows: %d passed, %d failed" % (len(checks) * 2 + 1 - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
