#!/usr/bin/env python3
# Layouts for the spare check's self-test

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import layout_reader as layout  # noqa: E402

DBU = 1000
SITE = (0.48, 3.78)
TIE_OUTPUTS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def um(value):
    return int(round(value * DBU))


def island_cells(index, mix, tie_high, fanout, library):
    """Name each cell of one island and tie its inputs, as the spare stage does."""
    cells = []
    ties = {"sg13g2_tielo": [], "sg13g2_tiehi": []}
    for master, count in mix.items():
        for number in range(count):
            name = f"spare_{index}_{master.replace('sg13g2_', '')}_{number}"
            cells.append((name, master))
            for pin in library.macro(master).signal_pins("INPUT"):
                kind = "sg13g2_tiehi" if f"{master}/{pin.name}" in tie_high else "sg13g2_tielo"
                ties[kind].append((name, pin.name))
    nets = []
    for kind, loads in ties.items():
        for start in range(0, len(loads), fanout):
            tie = f"spare_{index}_{kind.replace('sg13g2_', '')}_{start // fanout}"
            cells.append((tie, kind))
            nets.append((tie, [(tie, TIE_OUTPUTS[kind])] + loads[start:start + fanout]))
    return cells, nets


def write_case(path, settings, drop, rail):
    """A 960 x 567 um core with islands on a 130 um diamond lattice, logic cells and tracker registers."""
    library = layout.read_lefs(settings.get("lefs", []))
    words = settings.get("spare_mix", [])
    mix = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    tie_high = set(settings.get("spare_tie_high", []))
    fanout = int(settings["spare_tie_fanout"][0])
    core = (20.0, 20.0, 20.0 + 2000 * SITE[0], 20.0 + 150 * SITE[1])
    components = []
    nets = []
    index = 0
    for j in range(5):
        for i in range(8):
            if (i + j) % 2:
                continue
            x = core[0] + 10.0 + i * 130.0
            y = core[1] + 20.0 + j * 130.0
            cells, island_nets = island_cells(index, mix, tie_high, fanout, library)
            if index != drop:
                cursor = [x, x]
                for name, master in cells:
                    row = 0 if cursor[0] <= cursor[1] else 1
                    components.append((name, master, cursor[row], y + row * SITE[1], "FIXED",
                                       "N" if row == 0 else "FS"))
                    cursor[row] += library.macro(master).width
                nets.extend(island_nets)
            index += 1
    if rail:
        name, pins = nets[0]
        nets[0] = (name, pins[:-1])
        nets.append(("VSS", [pins[-1]]))
    for j in range(0, 150, 6):
        for i in range(0, 2000, 100):
            components.append((f"logic_{j}_{i}", "sg13g2_nand2_1", core[0] + i * SITE[0], core[1] + j * SITE[1],
                               "PLACED", "N"))
    walk = [f"hold_target[{k}]" for k in range(6)] + [f"decide_walk[{k}]" for k in range(4)]
    for k, name in enumerate(walk + ["tag_current[0]", "tag_current[1]"]):
        components.append((f"u_core.u_track.{name}$_DFFE_PP_", "sg13g2_sdfrbpq_1", 500.0 + 20 * k,
                           300.0 + SITE[1] * 2, "PLACED", "N"))

    with open(path, "w") as handle:
        handle.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_case ;\n")
        handle.write(f"UNITS DISTANCE MICRONS {DBU} ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {um(core[2] + 20)} {um(core[3] + 20)} ) ;\n")
        for row in range(150):
            handle.write(f"ROW ROW_{row} CoreSite {um(core[0])} {um(core[1] + row * SITE[1])} "
                         f"{'N' if row % 2 == 0 else 'FS'} DO 2000 BY 1 STEP {um(SITE[0])} 0 ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for name, master, x, y, status, orient in components:
            handle.write(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for name, pins in nets:
            handle.write(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"spare case: {path}, {len(components)} components, island {drop} left out" if drop >= 0
          else f"spare case: {path}, {len(components)} components")


def drop_island(source, island, path, prefix):
    """Copy a DEF without one island's cells and tie nets."""
    mark = f"{prefix}{island}_"
    section = None
    kept = []
    statement = []
    dropped = 0
    with open(source) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
            elif stripped.startswith(("END COMPONENTS", "END NETS")):
                section = None
            elif section and (stripped.startswith("- ") or statement):
                statement.append(line)
                if stripped.endswith(";"):
                    name = layout.unescape(statement[0].split()[1])
                    if name.startswith(mark):
                        dropped += 1
                    else:
                        kept.extend(statement)
                    statement = []
                continue
            kept.append(line)
    if not dropped:
        raise SystemExit(f"spare case: no cell or net of island {island} in {source}")
    text = "".join(kept)
    text = re.sub(r"^(\s*NETS\s+)\d+", r"\g<1>0", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"spare case: {path} is {source} without island {island} ({dropped} cells and nets)")


def main():
    parser = argparse.ArgumentParser(description="Write a small layout with spare islands, or copy a DEF "
                                                 "without one island.")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop", type=int, default=-1, help="leave this island out")
    parser.add_argument("--rail", action="store_true", help="tie one spare input straight to VSS")
    parser.add_argument("--from-def", help="copy this DEF without island --drop")
    arguments = parser.parse_args()
    settings = layout.read_settings(arguments.config)
    if arguments.from_def:
        drop_island(arguments.from_def, arguments.drop, arguments.out, settings["spare_prefix"][0])
    else:
        write_case(arguments.out, settings, arguments.drop, arguments.rail)


if __name__ == "__main__":
    main()
