#!/usr/bin/env python3
# Write group case for the floorplan check's self-test

import argparse
import re
import sys

COMMAND = ("python3 tests/cases/write_group_case.py --def build/square/flow/3_0_write_group.def "
           "--table flow/write_group.tsv --out tests/cases/check_write_group.def")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def unescape(name):
    return name.replace("\\", "")


def sections(lines):
    """Split a DEF into its header lines and its sections, each a list of statements."""
    header = []
    found = {}
    name = None
    text = ""
    for line in lines:
        words = line.split()
        if name is None:
            if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                name = words[0]
                found[name] = []
            elif words and words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
                                        "ROW"):
                header.append(line.rstrip("\n"))
            continue
        if words[:2] == ["END", name]:
            name = None
            continue
        text += line
        if line.rstrip().endswith(";"):
            found[name].append(text.rstrip("\n"))
            text = ""
    return header, found


def main():
    parser = argparse.ArgumentParser(description="Cut a DEF down to what the write group check reads.")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of a stage after the write group")
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.def_path) as handle:
            header, found = sections(handle)
        with open(arguments.table) as handle:
            table = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"write group case: {error}")
        return 1
    if not all(name in found for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
        print(f"write group case: {arguments.def_path} lacks a section")
        return 1

    # Keep the ports of the anchors and the c2p pins, their nets and pads
    ports = {row[2] for row in table} | {row[0][4:] for row in table if row[0].startswith("c2p:")}
    pins = [text for text in found["PINS"] if unescape(text.split()[1]) in ports]
    nets = {}
    for text in found["SPECIALNETS"] + found["NETS"]:
        nets[text.split()[1]] = CONNECTION.findall(text.split("+")[0])
    masters = {unescape(text.split()[1]): text.split()[2] for text in found["COMPONENTS"]}
    pads = {unescape(instance) for port in ports for instance, pin in nets.get(port, [])
            if pin == "pad" and masters.get(unescape(instance), "").startswith("sg13g2_IOPad")}
    c2p_nets = {net for net, connections in nets.items()
                if any(unescape(instance) in pads and pin == "c2p" for instance, pin in connections)}

    # Keep the table's cells and the drivers of the c2p nets
    cells = {row[0] for row in table if not row[0].startswith("c2p:")}
    cells |= {unescape(instance) for net in c2p_nets for instance, _ in nets[net]}
    cells |= pads
    components = [text for text in found["COMPONENTS"] if unescape(text.split()[1]) in cells]
    if len(pins) != len(ports) or len(components) != len(table) + len(pads):
        print(f"write group case: found {len(pins)} of {len(ports)} ports and {len(components)} of "
              f"{len(table) + len(pads)} components")
        return 1

    # Keep the rows that the cells stand in
    heights = {int(text.split()[7]) for text in components if unescape(text.split()[1]) not in pads}
    rows = [line for line in header if line.startswith("ROW") and int(line.split()[4]) <= max(heights)]

    # Write the cut DEF
    kept_nets = [net for net in nets if net in ports or net in c2p_nets]
    with open(arguments.out, "w") as out:
        out.write(f"# Cut from the write group stage's DEF by {COMMAND}; do not edit.\n")
        for line in header:
            if not line.startswith("ROW"):
                out.write(line + "\n")
        out.write("\n".join(rows) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"PINS {len(pins)} ;\n" + "\n".join(pins) + "\nEND PINS\n")
        out.write(f"NETS {len(kept_nets)} ;\n")
        for net in kept_nets:
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in nets[net]
                                   if instance == "PIN" or unescape(instance) in cells)
            out.write(f"    - {net} {connections} + USE SIGNAL ;\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"write group case: {len(components)} components, {len(pins)} ports, {len(kept_nets)} nets, "
          f"{len(rows)} rows in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
