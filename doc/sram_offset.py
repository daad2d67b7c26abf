#!/usr/bin/env python3
"""SRAM clock offset budget from the kit's Liberty views."""

import argparse
import bisect
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
MACROS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "fast": ("fast_1p32V_m55C", "fast_1p32V_m40C")}
GROUPS = [
    ("address", r"(A|B)_(BIST_)?ADDR"),
    ("data and mask", r"(A|B)_(BIST_)?(DIN|BM)"),
    ("enables", r"(A|B)_(BIST_)?(MEN|WEN|REN)"),
]
FLOP = "sg13g2_sdfrbpq_1"

# Figures of the design that the budget takes in
HOLD_UNCERTAINTY = 0.05
SETUP_UNCERTAINTY = 0.25
DERATE = 0.05
SRAM_FLOOR = 0.4
FLOW_HOLD_MARGIN = 0.10
CORE_PERIOD = 8.474
DATA_SLEWS = (0.03, 0.06, 0.10)
FLOP_LOAD = 0.004
MACRO_LOAD = 0.005
TAP_DELAY = {"slow": 0.20, "fast": 0.09}


# Parse a Liberty file into nested groups
def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "name": "".join(args), "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"][token] = args
                position = end + 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == ":":
            stack[-1]["attrs"][token] = tokens[position + 2].strip('"')
            position += 3
            continue
        position += 1
    return root


def find(group, kind, name=None):
    return [child for child in group["groups"] if child["type"] == kind and (name is None or child["name"] == name)]


# Interpolate a table at one or two indices
def lookup(table, first, second=None):
    index_1 = [float(value) for value in table["attrs"]["index_1"][0].split(",")]
    rows = [[float(value) for value in row.split(",")] for row in table["attrs"]["values"]]
    if "index_2" not in table["attrs"]:
        rows = [rows[0]] if len(rows) == 1 else rows
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return interpolate(index_1, values, first)
    index_2 = [float(value) for value in table["attrs"]["index_2"][0].split(",")]
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def interpolate(axis, values, point):
    slot = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[slot - 1], axis[slot]
    share = (point - low) / (high - low)
    return values[slot - 1] + share * (values[slot] - values[slot - 1])


# Pins and buses, whose timing groups sit at either level
def pins(cell):
    found = list(find(cell, "pin"))
    for bus in find(cell, "bus"):
        found.append(bus)
        found.extend(find(bus, "pin"))
    return found


# Worst setup and hold of a macro pin group up to a clock slew, over the data slews of a pin flop
def constraints(cell, pattern, clock_slew):
    setup = hold = None
    for clock in (0.05, clock_slew):
        for data in DATA_SLEWS:
            one_setup, one_hold = constraints_at(cell, pattern, clock, data)
            if one_setup is not None:
                setup = one_setup if setup is None else max(setup, one_setup)
            if one_hold is not None:
                hold = one_hold if hold is None else max(hold, one_hold)
    return setup, hold


def constraints_at(cell, pattern, clock_slew, data_slew):
    setup = hold = None
    for pin in pins(cell):
        if not re.fullmatch(pattern + r"(\[.*\])?", pin["name"]):
            continue
        for timing in find(pin, "timing"):
            kind = timing["attrs"].get("timing_type", "")
            tables = find(timing, "rise_constraint") + find(timing, "fall_constraint")
            if not tables:
                continue
            worst = max(lookup(table, clock_slew, data_slew) for table in tables)
            if kind.startswith("setup"):
                setup = worst if setup is None else max(setup, worst)
            elif kind.startswith("hold"):
                hold = worst if hold is None else max(hold, worst)
    return setup, hold


# Clock to output of a macro or a flop
def clock_to_output(cell, pattern, clock_slew, load, earliest):
    delays = []
    for pin in pins(cell):
        if not re.fullmatch(pattern + r"(\[.*\])?", pin["name"]):
            continue
        for timing in find(pin, "timing"):
            if timing["attrs"].get("timing_type") not in ("rising_edge", None):
                continue
            for table in find(timing, "cell_rise") + find(timing, "cell_fall"):
                delays.append(lookup(table, clock_slew, load))
    if not delays:
        raise SystemExit(f"no clock to output arc on {pattern}")
    return min(delays) if earliest else max(delays)


def load_cell(path, name):
    library = find(parse(path), "library")[0]
    cells = find(library, "cell", name)
    if not cells:
        raise SystemExit(f"{name} not found in {path}")
    return cells[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock-slew", type=float, default=0.2, help="clock slew at the macro pins, ns")
    parser.add_argument("--offset", type=float, default=1.2, help="designed offset at the slow corner, ns")
    parser.add_argument("--history-macro", default=MACROS[1], help="history bank macro of the part")
    parser.add_argument("--out", help="file for the table, in reStructuredText")
    args = parser.parse_args()
    macros = [MACROS[0], args.history_macro]

    flop = {corner: load_cell(f"{CELLS}/sg13g2_stdcell_{names[1]}.lib", FLOP) for corner, names in CORNERS.items()}
    launch = {corner: (1 - DERATE) * clock_to_output(flop[corner], "Q", 0.1, FLOP_LOAD, True) for corner in CORNERS}
    launch_late = {corner: clock_to_output(flop[corner], "Q", 0.1, FLOP_LOAD, False) for corner in CORNERS}
    capture_setup = {corner: constraints(flop[corner], "D", 0.1)[0] for corner in CORNERS}
    capture_hold = {corner: constraints(flop[corner], "D", 0.1)[1] for corner in CORNERS}
    print(f"sram offset: pin flop {FLOP} clock to Q {launch['slow']:.3f} ns slow, {launch['fast']:.3f} ns fast "
          f"(earliest, derated)")

    rows = []
    for macro in macros:
        for corner, names in CORNERS.items():
            cell = load_cell(f"{KIT}/{macro}_{names[0]}.lib", macro)
            tap = TAP_DELAY[corner]
            for group, pattern in GROUPS:
                setup, hold = constraints(cell, pattern, args.clock_slew)
                sharp_setup, sharp_hold = constraints_at(cell, pattern, 0.0288, DATA_SLEWS[-1])
                derate = DERATE * (2 * tap + (args.offset if corner == "slow" else args.offset / 2.3))
                least = hold + HOLD_UNCERTAINTY + derate - launch[corner]
                most = CORE_PERIOD - SETUP_UNCERTAINTY - SRAM_FLOOR - setup - launch_late[corner] - derate
                rows.append((macro, corner, group, sharp_hold, hold, setup, least, least + FLOW_HOLD_MARGIN, most))
            output = clock_to_output(cell, r"(A|B)_DOUT", args.clock_slew, MACRO_LOAD, corner == "fast")
            if corner == "fast":
                most = output - capture_hold[corner] - HOLD_UNCERTAINTY - DERATE * 2 * tap
                rows.append((macro, corner, "outputs (hold)", None, capture_hold[corner], None, None, None, most))
            else:
                least = output + capture_setup[corner] + SETUP_UNCERTAINTY + SRAM_FLOOR - CORE_PERIOD
                rows.append((macro, corner, "outputs (setup)", None, None, capture_setup[corner], least, None, None))
            print(f"sram offset: {macro} {corner} clock to DOUT {output:.3f} ns")

    def cell_text(value):
        return "" if value is None else f"{value:.2f}"

    header = ("macro", "corner", "pins", "hold, sharp clock", "hold", "setup", "offset at least",
              "with flow margin", "offset at most")
    table = [header] + [(row[0].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""), row[1], row[2])
                        + tuple(cell_text(value) for value in row[3:]) for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    command = f"doc/sram_offset.py --clock-slew {args.clock_slew} --offset {args.offset}"
    if args.history_macro != MACROS[1]:
        command += f" --history-macro {args.history_macro}"
    out = [f".. Generated by {command}", "", rule,
           "  ".join(header[column].ljust(widths[column]) for column in range(len(header))).rstrip(), rule]
    for line in table[1:]:
        out.append("  ".join(line[column].ljust(widths[column]) for column in range(len(header))).rstrip())
    out.append(rule)
    print("\n".join(out))
    if args.out:
        with open(args.out, "w") as table_file:
            table_file.write("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
