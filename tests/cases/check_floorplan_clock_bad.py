#!/usr/bin/env python3
# SRAM clocks moved off their sources

import argparse
import re
import sys

BUFFER = "u_core.g_buf[{}].u_buf.u_macro"
BANK = "u_core.g_hist[{}].u_hist.u_macro"

# Pins to move, each onto the net of another pin
# Port A of buffer 0 loses its mux on A_CLK alone, so its two clock pins part. Both clock pins of bank 3
# share the mux output of buffer 3, so only the source is wrong.
MOVES = [
    ((BUFFER.format(0), "A_CLK"), (BUFFER.format(0), "B_CLK")),
    ((BANK.format(3), "A_CLK"), (BUFFER.format(3), "A_CLK")),
    ((BANK.format(3), "A_BIST_CLK"), (BUFFER.format(3), "A_CLK")),
]


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def connection(instance, pin):
    return f"( {escape(instance)} {pin} )"


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with some SRAM clock pins on the wrong nets.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        with open(arguments.def_path) as handle:
            lines = handle.readlines()
    except OSError as error:
        print(f"clock case: DEF {arguments.def_path} can't be read: {error}")
        return 1

    # Find the net of each pin involved
    wanted = {connection(*pin) for move in MOVES for pin in move}
    net_of = {}
    in_nets = False
    net = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("NETS "):
            in_nets = True
        elif stripped == "END NETS":
            break
        elif in_nets:
            if stripped.startswith("- "):
                net = stripped.split()[1]
            for text in wanted:
                if text in line:
                    net_of[text] = net
    missing = sorted(wanted - set(net_of))
    if missing:
        print(f"clock case: {arguments.def_path} has no net on {', '.join(missing)}")
        return 1

    # Take each moved pin off its net and add it to the net of its new neighbour
    taken = {connection(*pin) for pin, _ in MOVES}
    added = {}
    for pin, neighbour in MOVES:
        target = net_of[connection(*neighbour)]
        added.setdefault(target, []).append(connection(*pin))
        print(f"clock case: {pin[0]} {pin[1]} from {net_of[connection(*pin)]} to {target}")
    in_nets = False
    with open(arguments.out, "w") as handle:
        for line in lines:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
            elif stripped == "END NETS":
                in_nets = False
            elif in_nets:
                for text in taken:
                    line = line.replace(" " + text, "")
                words = stripped.split()
                if words[:1] == ["-"] and len(words) > 1 and words[1] in added:
                    head, tail = line.split(words[1], 1)
                    line = f"{head}{words[1]} {' '.join(added[words[1]])}{tail}"
            handle.write(line)
    print(f"clock case: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
