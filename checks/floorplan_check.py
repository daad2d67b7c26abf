#!/usr/bin/env python3
# Floorplan and scan targets of a placed design

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bonding_order  # noqa: E402
import layout_reader as layout  # noqa: E402
import scan_chains  # noqa: E402

# Targets of the specification
UTILIZATION_PCT = 53.0
MIN_CHANNEL_UM = 60.0
SCAN_BALANCE = 0.05

# Clock sources of the SRAMs
SRAM_CLOCK_PINS = {"A": ("A_CLK", "A_BIST_CLK"), "B": ("B_CLK", "B_BIST_CLK")}
PORT_A_MUX = "u_clk_a.u_test.u_mux"
CORE_CLOCK_PORT = "clk_core"


class Findings:
    def __init__(self):
        self.faults = 0

    def say(self, text):
        print(text)

    def fault(self, text):
        print(f"  FAULT: {text}")
        self.faults += 1

    def judge(self, ok, text):
        print(f"  {text}: {'ok' if ok else 'FAULT'}")
        if not ok:
            self.faults += 1


# Utilization

def utilization_figures(design, library, core):
    """Placed cells and macros over the core, in percent, with the areas behind it."""
    cell_area = 0.0
    cell_count = 0
    macro_area = 0.0
    left_out = 0
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise layout.CheckError(f"no LEF view of {component.master} ({component.name})")
        kind = macro.kind.split()
        area = macro.width * macro.height
        if kind[:1] == ["BLOCK"]:
            macro_area += area
        elif kind[:1] == ["CORE"]:
            if "SPACER" in kind or "WELLTAP" in kind:
                left_out += 1
                continue
            cell_area += area
            cell_count += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cell_area + macro_area) / core_area, cell_area, cell_count, macro_area, left_out


def check_utilization(design, library, core, settings, tolerance, legal, findings):
    findings.say("utilization:")
    percent, cell_area, cell_count, macro_area, left_out = utilization_figures(design, library, core)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    findings.say(f"  core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um = {core_area / 1e6:.4f} mm2")
    findings.say(f"  standard cells {cell_count} = {cell_area / 1e6:.4f} mm2 ({left_out} fill, decap or tap "
                 f"cells left out), macros {macro_area / 1e6:.4f} mm2")
    planned = layout.setting(settings, "utilization", float) * 100.0
    findings.judge(abs(planned - UTILIZATION_PCT) < 0.01,
                   f"flow setting utilization {planned:.1f}%, target {UTILIZATION_PCT:.1f}%")
    if legal:
        findings.judge(abs(percent - UTILIZATION_PCT) <= tolerance,
                       f"utilization {percent:.2f}%, target {UTILIZATION_PCT:.1f}% +- {tolerance:.1f}")
        return

    # Judge only an excess before repair
    # Repair and the clock tree still add cells, so the utilization can only rise from here.
    findings.judge(percent <= UTILIZATION_PCT + tolerance,
                   f"utilization {percent:.2f}% before repair, at most {UTILIZATION_PCT + tolerance:.1f}% "
                   f"(the lower bound is judged once the placement is legal)")


# Macros

def pin_side(component, macro):
    """The macro edge that its signal pins lie along, after placement."""
    points = []
    for pin in macro.signal_pins():
        for _, x0, y0, x1, y1 in pin.shapes:
            points.append(layout.transform(component, macro, (x0 + x1) / 2, (y0 + y1) / 2))
    if not points:
        return "none"
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    box = component.box
    distances = {"down": y - box[1], "up": box[3] - y, "left": x - box[0], "right": box[2] - x}
    return min(distances, key=distances.get)


def dictionary_order(item):
    """Sort names as Tcl's lsort -dictionary does, numbers by value."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item.name)]


def check_macro_table(design, library, core, settings, findings):
    """Hold each macro to its place in a package's table (the square part)."""
    findings.say("macros, from the package's table:")
    macros = [component for component in design.components.values()
              if library.macro(component.master).kind.split()[:1] == ["BLOCK"]]
    names = {"R0": "N", "MX": "FS"}
    for master_setting, places_setting in (("buffer_macro", "buffer_places"), ("history_macro", "history_places")):
        master = layout.setting(settings, master_setting)
        places = settings.get(places_setting, [])
        if len(places) % 3:
            raise layout.CheckError(f"the flow settings' {places_setting} is not a list of x, y and orientation")
        rows = [(float(places[i]), float(places[i + 1]), places[i + 2]) for i in range(0, len(places), 3)]
        group = sorted((item for item in macros if item.master == master), key=dictionary_order)
        findings.judge(len(group) == len(rows), f"{len(group)} {master} against {len(rows)} places")
        for item, (x, y, orient) in zip(group, rows):
            want_x, want_y = core[0] + x, core[1] + y
            facing = "up" if orient == "MX" else "down"
            side = pin_side(item, library.macro(item.master))
            findings.judge(abs(item.box[0] - want_x) < 1e-3 and abs(item.box[1] - want_y) < 1e-3
                           and item.orient == names.get(orient, orient) and side == facing
                           and item.status in ("FIXED", "PLACED"),
                           f"{item.name} at ({item.box[0]:.2f}, {item.box[1]:.2f}) "
                           f"{layout.ORIENTATION_NAMES.get(item.orient, item.orient)}, pins facing {side}; table "
                           f"({want_x:.2f}, {want_y:.2f}) {orient}, pins {facing}")
    others = [item.name for item in macros
              if item.master not in (layout.setting(settings, "buffer_macro"), layout.setting(settings, "history_macro"))]
    findings.judge(not others, f"{len(others)} other macros")
    return macros


def check_macros(design, library, core, settings, findings):
    # Hold a table of the first package's part to that package's bands as well
    if "buffer_places" in settings:
        macros = check_macro_table(design, library, core, settings, findings)
        if "pad_ring" in settings:
            return macros
        findings.say("macros, in the first package's bands:")
    else:
        findings.say("macros:")
    buffer_master = layout.setting(settings, "buffer_macro")
    bank_master = layout.setting(settings, "history_macro")
    io_strip = layout.setting(settings, "io_strip", float)
    row_height = max(height for _, height in library.sites.values() if height < 20.0)
    macros = [component for component in design.components.values()
              if library.macro(component.master).kind.split()[:1] == ["BLOCK"]]
    buffers = sorted((item for item in macros if item.master == buffer_master), key=lambda item: item.box[0])
    banks = sorted((item for item in macros if item.master == bank_master), key=lambda item: item.box[0])
    others = [item.name for item in macros if item.master not in (buffer_master, bank_master)]
    findings.judge(len(buffers) == 4 and len(banks) == 4 and not others,
                   f"{len(buffers)} buffers ({buffer_master}), {len(banks)} history banks ({bank_master}), "
                   f"{len(others)} others")

    # Check each macro's orientation and pin side
    for group, orient, facing in ((buffers, "FS", "up"), (banks, "N", "down")):
        for item in group:
            side = pin_side(item, library.macro(item.master))
            inside = (item.box[0] >= core[0] - 1e-3 and item.box[1] >= core[1] - 1e-3
                      and item.box[2] <= core[2] + 1e-3 and item.box[3] <= core[3] + 1e-3)
            findings.judge(item.orient == orient and side == facing and inside and item.status in ("FIXED", "PLACED"),
                           f"{item.name} at ({item.box[0]:.2f}, {item.box[1]:.2f}) "
                           f"{layout.ORIENTATION_NAMES.get(item.orient, item.orient)}, pins facing {side}, "
                           f"{'inside' if inside else 'outside'} the core, {item.status}")

    # Check the buffer row above the I/O strip and its channels
    if len(buffers) == 4:
        bottoms = {round(item.box[1], 3) for item in buffers}
        strip = min(bottoms) - core[1]
        findings.judge(len(bottoms) == 1 and abs(strip - io_strip) <= 10.0,
                       f"buffer row at {min(bottoms):.2f} um, {strip:.1f} um above the core edge "
                       f"(I/O strip {io_strip:.0f} +- 10 um), {len(bottoms)} row(s)")
        channels = [("left end", buffers[0].box[0] - core[0]),
                    ("between buffers 0 and 1", buffers[1].box[0] - buffers[0].box[2]),
                    ("middle", buffers[2].box[0] - buffers[1].box[2]),
                    ("between buffers 2 and 3", buffers[3].box[0] - buffers[2].box[2]),
                    ("right end", core[2] - buffers[3].box[2])]
        for label, width in channels:
            if label in ("left end", "middle", "right end"):
                findings.judge(width >= MIN_CHANNEL_UM, f"channel {label} {width:.1f} um, at least {MIN_CHANNEL_UM:.0f}")
            else:
                findings.say(f"  channel {label} {width:.1f} um")

    # Check the history row against the top edge
    if len(banks) == 4:
        tops = {round(item.box[3], 3) for item in banks}
        gap = core[3] - max(tops)
        findings.judge(len(tops) == 1 and -1e-3 <= gap < row_height,
                       f"history row top at {max(tops):.2f} um, {gap:.2f} um below the core top "
                       f"(under one row, {row_height} um)")
    return macros


def check_keepouts(design, library, macros, settings, legal, findings):
    keepout = layout.setting(settings, "macro_keepout", float)
    findings.say(f"keep-outs ({keepout:.1f} um around each macro, from the flow settings):")
    halos = [(item.name, item.box[0] - keepout, item.box[1] - keepout, item.box[2] + keepout, item.box[3] + keepout)
             for item in macros]

    # Check that no row reaches into a keep-out
    rows = layout.row_boxes(design, library)
    crossing = [(row[0], name) for row in rows for name, hx0, hy0, hx1, hy1 in halos
                if row[1] < hx1 - 1e-3 and row[3] > hx0 + 1e-3 and row[2] < hy1 - 1e-3 and row[4] > hy0 + 1e-3]
    findings.judge(not crossing, f"{len(rows)} rows, {len(crossing)} reaching into a keep-out")
    for row, macro in crossing[:10]:
        findings.say(f"    row {row} in the keep-out of {macro}")
    partial = [blockage for blockage in design.blockages if blockage["density"] is not None]
    findings.say(f"  {len(partial)} partial placement blockages, densities "
                 f"{sorted({blockage['density'] for blockage in partial})}")
    if not legal:
        findings.say("  cells: not checked, because the placement is not yet legal (--before-legalization)")
        return

    # Check that no cell lies in a keep-out
    intruders = []
    checked = 0
    for component in design.components.values():
        if component.box is None or library.macro(component.master).kind.split()[:1] != ["CORE"]:
            continue
        checked += 1
        x0, y0, x1, y1 = component.box
        for name, hx0, hy0, hx1, hy1 in halos:
            if x0 < hx1 - 1e-3 and x1 > hx0 + 1e-3 and y0 < hy1 - 1e-3 and y1 > hy0 + 1e-3:
                intruders.append((component.name, name))
    findings.judge(not intruders, f"{checked} standard cells, {len(intruders)} inside a keep-out")
    for cell, macro in intruders[:10]:
        findings.say(f"    {cell} in the keep-out of {macro}")


# Routing layers

def check_layers(library, settings, limits_path, flow_dir, findings):
    findings.say("routing layers:")
    limits = tomllib.loads(layout.read_text(limits_path, "limits"))
    top = limits.get("routing", {}).get("top_layer")
    if top not in library.routing_layers:
        raise layout.CheckError(f"{limits_path} names no known top signal layer ({top})")
    order = library.routing_layers
    allowed = order[:order.index(top) + 1]
    findings.say(f"  limit: signals on {allowed[0]} to {top} ({limits_path})")

    # Collect the layers that the settings name
    named = []
    for name in ("min_layer", "max_layer"):
        named.append((f"setting {name}", layout.setting(settings, name)))
    for layer in settings.get("signal_layers", []):
        named.append(("setting signal_layers", layer))

    # Collect the layers of the flow's routing commands
    commands = ("set_routing_layers", "global_route", "detailed_route", "set_global_routing_layer_adjustment")
    signal_set = False
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        text = layout.read_text(path, "flow script").replace("\\\n", " ")
        for number, line in enumerate(text.split("\n"), 1):
            code = line.split("#", 1)[0]
            if not any(re.search(rf"\b{command}\b", code) for command in commands):
                continue
            resolved = re.sub(r"\$\{?(\w+)\}?", lambda match: " ".join(settings.get(match.group(1), [match.group(0)])),
                              code)
            layers = [word for word in re.split(r"[\s\-{}\[\]]+", resolved) if word in order]
            if "set_routing_layers" in code and "-signal" in code:
                signal_set = True
            findings.say(f"  {os.path.basename(path)}:{number}: {' '.join(code.split())} -> {', '.join(layers) or 'no layer'}")
            for layer in layers:
                named.append((f"{os.path.basename(path)}:{number}", layer))
    findings.judge(signal_set, "a flow script sets the signal layers (set_routing_layers -signal)")
    for source, layer in named:
        if layer not in allowed:
            findings.fault(f"{source} names {layer}, above {top}")
    findings.say(f"  {len(named)} layer names read, highest "
                 f"{max((layer for _, layer in named if layer in order), key=order.index, default='none')}")


# Scan chains

def check_scan(design, library, settings, findings):
    findings.say("scan chains:")
    chains = layout.setting(settings, "scan_chains", int)
    findings.judge(chains == scan_chains.SCAN_CHAINS, f"flow setting scan_chains {chains}, "
                   f"target {scan_chains.SCAN_CHAINS}")
    spare_prefix = settings.get("spare_prefix", [None])[0]
    trace = scan_chains.trace(design, library, spare_prefix)
    findings.say(f"  {len(trace.flops)} scan flops, {trace.stitched} with a scan input connected, "
                 f"{trace.other_registers} other sequential cells, {len(trace.spares)} spare flops left out")
    for problem in trace.problems:
        findings.fault(problem)
    if not trace.stitched:
        return

    # Report each chain
    no_end = settings.get("scan_no_end", [])
    for chain, record in enumerate(trace.chains):
        if record is None:
            continue
        expected = scan_chains.SCAN_IN.format(chain + scan_chains.SCAN_OUT_OFFSET)
        last = record["members"][-1]
        findings.judge(record["end"] == expected,
                       f"chain {chain}: {record['port']} -> {len(record['members'])} flops -> "
                       f"{record['end'] or 'no scan output'} (expected {expected})")
        edges = [trace.netlist.clock_edge(name) for name in record["members"]]
        steps = sum(1 for before, after in zip(edges, edges[1:]) if before == "rise" and after == "fall")
        findings.say(f"    first {record['members'][0]}, last {last}, {edges.count('fall')} flops on the falling "
                     f"edge, {steps} rising-to-falling steps")
        endings = [pattern for pattern in no_end if fnmatch.fnmatchcase(last, pattern)]
        if endings:
            findings.fault(f"chain {chain} ends on {last}, the first stage of a synchronizer ({endings[0]})")

    # Check the balance and coverage
    lengths = [len(record["members"]) for record in trace.chains if record is not None]
    if len(lengths) == scan_chains.SCAN_CHAINS:
        spread = (max(lengths) - min(lengths)) / min(lengths)
        findings.judge(spread <= SCAN_BALANCE, f"lengths {lengths}, spread {100 * spread:.2f}% "
                       f"(at most {100 * SCAN_BALANCE:.0f}%)")
    unchained = [name for name in trace.flops if name not in trace.owner]
    findings.judge(not unchained, f"{len(trace.flops) - len(unchained)} of {len(trace.flops)} scan flops on a chain")
    for name in unchained[:5]:
        findings.say(f"    not on a chain: {name}")

    # Trace each scan enable back to its pad
    netlist = trace.netlist
    enable_pad = netlist.pad_of_port("scan_en")
    wrong = []
    depths = []
    for name in trace.flops:
        net = netlist.pins_of.get(name, {}).get("SCE")
        driver, passed = netlist.source(net) if net else (None, 0)
        if driver is None or driver[0] != enable_pad:
            wrong.append((name, driver))
        else:
            depths.append(passed)
    findings.judge(not wrong, f"{len(trace.flops) - len(wrong)} of {len(trace.flops)} scan enables reach the "
                   f"scan_en pad through buffers (up to {max(depths, default=0)} deep)")
    for name, driver in wrong[:5]:
        findings.say(f"    {name}: scan enable from {driver[0] + '/' + driver[1] if driver else 'nothing'}")


# SRAM clocks

def read_functions(paths):
    """Each Liberty cell's signal pins, with their directions and functions."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for line in layout.read_text(path, "Liberty").split("\n"):
            match = re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match and match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {})
                pin = None
            elif match and cell is not None:
                pin = cell.setdefault(match.group(2), {"direction": None, "function": None})
            elif pin is not None:
                field = re.match(r'\s*(direction|function)\s*:\s*"?([^";]*)"?\s*;', line)
                if field:
                    pin[field.group(1)] = field.group(2).strip()
    return cells


def repeater_kind(pins):
    """'buffer' or 'inverter' where a cell's function is one, else None."""
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [pin["function"] for pin in pins.values() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or not outputs[0]:
        return None
    function = re.sub(r"[\s()]", "", outputs[0])
    if function == inputs[0]:
        return "buffer"
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return "inverter"
    return None


def clock_source(netlist, repeaters, net):
    """Follow a clock net back through buffers and inverters to the first other cell that drives it."""
    passed = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None:
            return None, passed
        instance = driver[0]
        if netlist.design.components[instance].master not in repeaters:
            return driver, passed
        passed.append(instance)
        pins = netlist.pins_of.get(instance, {})
        inputs = [pins.get(pin.name) for pin in netlist.master(instance).signal_pins("INPUT")]
        net = inputs[0] if len(inputs) == 1 else None
    return None, passed


def check_sram_clocks(design, library, settings, findings):
    buffer_master = layout.setting(settings, "buffer_macro")
    bank_master = layout.setting(settings, "history_macro")
    libraries = settings.get("slow_libs", [])
    if not libraries:
        raise layout.CheckError("the flow settings have no slow_libs")

    # Take buffers and inverters among the standard cells
    # The pads' Liberty functions are buffers too, but a pad is the clock's source and ends the trace.
    functions = read_functions(libraries)
    repeaters = {cell: repeater_kind(pins) for cell, pins in functions.items()
                 if repeater_kind(pins) and cell in library.macros
                 and library.macros[cell].kind.split()[:1] == ["CORE"]}
    netlist = scan_chains.Netlist(design, library)
    findings.say(f"SRAM clocks (buffer port A from its {PORT_A_MUX}, the rest from the {CORE_CLOCK_PORT} pad, "
                 f"through {len(repeaters)} kinds of buffer and inverter):")
    try:
        core_pad = netlist.pad_of_port(CORE_CLOCK_PORT)
    except layout.CheckError as error:
        core_pad = None
        findings.fault(f"{error}, so the core clock has no source")

    # Check each port's pins, net and source
    # The core clock has no gate or mux of its own, because clk_core_g is the clk_core pad's output, so the
    # history banks and port B of the buffers are held to that pad.
    macros = sorted(name for name, component in design.components.items()
                    if component.master in (buffer_master, bank_master))
    traced = 0
    wrong = 0
    for name in macros:
        master = design.components[name].master
        pins_of = netlist.pins_of.get(name, {})
        for port in ("A", "B") if master == buffer_master else ("A",):
            clock, bist_clock = SRAM_CLOCK_PINS[port]
            nets = {pin: pins_of.get(pin) for pin in (clock, bist_clock)}
            shared = nets[clock] is not None and nets[clock] == nets[bist_clock]
            if shared:
                findings.judge(True, f"{name} {clock} and {bist_clock} on one net, {nets[clock]}")
            else:
                findings.judge(False, f"{name} {clock} on {nets[clock] or 'no net'}, "
                                      f"{bist_clock} on {nets[bist_clock] or 'no net'}")
            if port == "A" and master == buffer_master:
                expected = name.rsplit(".", 1)[0] + "." + PORT_A_MUX
            else:
                expected = core_pad
            groups = [((clock, bist_clock), nets[clock])] if shared else [((pin,), net) for pin, net in nets.items()]
            for pins, net in groups:
                traced += len(pins)
                driver, passed = clock_source(netlist, repeaters, net) if net else (None, [])
                inverting = sum(1 for cell in passed if repeaters[design.components[cell].master] == "inverter")
                source = f"{driver[0]} ({design.components[driver[0]].master})" if driver else "no driver"
                ok = driver is not None and driver[0] == expected
                if not ok:
                    wrong += len(pins)
                findings.judge(ok, f"{name} {', '.join(pins)} from {source} through {len(passed)} cells "
                                   f"({inverting} inverting){'' if ok else f', expected {expected}'}")
    findings.judge(len(macros) == 8 and traced and not wrong,
                   f"{traced - wrong} of {traced} clock pins of {len(macros)} SRAMs reach their clock source")

# Write group

def read_group_table(path):
    """The write group's rows: cell, master, anchor port, dx and dy in um, orientation."""
    entries = []
    for number, line in enumerate(layout.read_text(path, "write group table").split("\n"), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            entries.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5]))
        except ValueError:
            raise layout.CheckError(f"{path}:{number} is not cell, master, anchor, dx, dy and orientation: {line}")
    if not entries:
        raise layout.CheckError(f"{path} lists no cells")
    return entries


def check_write_group(design, library, table_path, findings):
    entries = read_group_table(table_path)
    findings.say(f"write group ({len(entries)} cells in {table_path}):")
    core = layout.core_box(design, library)
    netlist = scan_chains.Netlist(design, library)
    units = design.units

    # Resolve each anchor pad
    anchors = {}
    for port in dict.fromkeys(entry[2] for entry in entries):
        try:
            pad = design.components[netlist.pad_of_port(port)]
        except layout.CheckError as error:
            anchors[port] = None
            findings.fault(f"anchor {port}: {error}")
            continue
        if pad.status == "UNPLACED" or pad.box is None:
            anchors[port] = None
            findings.fault(f"anchor {port}: pad {pad.name} is not placed")
            continue
        anchors[port] = (pad, round((pad.box[0] + pad.box[2]) / 2 * units))

    # Compare each cell with its table place
    wrong = {port: [] for port in anchors}
    for name, master, port, dx, dy, orient in entries:
        if anchors[port] is None:
            continue
        label = name
        if name.startswith("c2p:"):
            try:
                pad = netlist.pad_of_port(name[4:])
            except layout.CheckError as error:
                wrong[port].append(f"{name}: {error}")
                continue
            net = netlist.pins_of.get(pad, {}).get("c2p")
            driver = netlist.driver(net) if net else None
            if driver is None:
                wrong[port].append(f"{name}: the c2p pin of {pad} has no driver")
                continue
            name = driver[0]
            label = f"{label} ({name})"
        component = design.components.get(name)
        if component is None:
            wrong[port].append(f"{label} is not in the DEF")
            continue
        x = anchors[port][1] + round(dx * units)
        y = round(core[1] * units) + round(dy * units)
        problems = []
        if component.master != master:
            problems.append(f"a {component.master}, not a {master}")
        if component.status != "FIXED":
            problems.append(component.status)
        if (component.x, component.y, component.orient) != (x, y, orient):
            problems.append(f"at ({component.x / units:.3f}, {component.y / units:.3f}) {component.orient}, "
                            f"table place ({x / units:.3f}, {y / units:.3f}) {orient}")
        if problems:
            wrong[port].append(f"{label} is {', '.join(problems)}")

    # Report by anchor
    for port, anchor in anchors.items():
        if anchor is None:
            continue
        count = sum(1 for entry in entries if entry[2] == port)
        findings.judge(not wrong[port], f"{port}: {count - len(wrong[port])} of {count} cells fixed at their "
                                        f"places from {anchor[0].name}, anchor x {anchor[1] / units:.3f} um")
        for text in wrong[port]:
            findings.say(f"    {text}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the flow settings to the floorplan "
                                                 "and scan targets.")
    parser.add_argument("--def", dest="def_path", default="build/flow/6_detail_place.def")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--plan", default="doc/plan.rst")
    parser.add_argument("--limits", default="signoff/oatmeal.limits.toml")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0,
                        help="percentage points either side of the target")
    parser.add_argument("--skip-scan", action="store_true", help="leave the scan chains out, before stitching")
    parser.add_argument("--write-group", metavar="TABLE",
                        help="also hold the write group to its table (flow/write_group.tsv)")
    parser.add_argument("--write-group-only", action="store_true",
                        help="check the write group and nothing else, for a cut-down DEF")
    parser.add_argument("--before-legalization", action="store_true",
                        help="after global placement: check the rows but not the cells against the keep-outs, "
                             "and only an excess of utilization")
    arguments = parser.parse_args()

    findings = Findings()
    try:
        print(f"floorplan: settings {arguments.config}")
        settings = layout.read_settings(arguments.config)
        library = layout.read_lefs(settings.get("lefs", []))
        print(f"floorplan: {len(library.macros)} LEF views from {len(settings.get('lefs', []))} files")
        print(f"floorplan: reading {arguments.def_path}")
        design = layout.read_def(arguments.def_path)
        layout.place_boxes(design, library)
        core = layout.core_box(design, library)
        die = [value / design.units for value in design.die]
        print(f"floorplan: design {design.name}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
              f"core ({core[0]:.2f}, {core[1]:.2f}) to ({core[2]:.2f}, {core[3]:.2f}), "
              f"{len(design.components)} components, {len(design.nets)} nets")

        if arguments.write_group_only and not arguments.write_group:
            raise layout.CheckError("--write-group-only needs --write-group TABLE")
        if not arguments.write_group_only:
            check_utilization(design, library, core, settings, arguments.utilization_tolerance,
                              not arguments.before_legalization, findings)
            macros = check_macros(design, library, core, settings, findings)
            check_keepouts(design, library, macros, settings, not arguments.before_legalization, findings)
            findings.say("pads:")
            ring = bonding_order.check_square_ring if "pad_ring" in settings else bonding_order.check_ring
            findings.faults += ring(design, library, arguments.plan, lambda text: print("  " + text))
            check_layers(library, settings, arguments.limits, arguments.flow, findings)
            if arguments.skip_scan:
                findings.say("scan chains: SKIPPED at the caller's request (--skip-scan), so the chains are not "
                             "checked")
            else:
                check_scan(design, library, settings, findings)
            check_sram_clocks(design, library, settings, findings)
        if arguments.write_group:
            check_write_group(design, library, arguments.write_group, findings)
    except layout.CheckError as error:
        print(f"floorplan: {error}")
        print("FLOORPLAN FAIL")
        return 1
    if findings.faults:
        print(f"floorplan: {findings.faults} faults")
        print("FLOORPLAN FAIL")
        return 1
    if arguments.write_group_only:
        print("FLOORPLAN PASS (write group only)")
        return 0
    print("FLOORPLAN PASS" + (" (scan chains skipped)" if arguments.skip_scan else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
