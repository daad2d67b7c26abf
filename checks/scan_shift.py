#!/usr/bin/env python3
# Scan shift through every chain of a stitched netlist

import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_reader as layout  # noqa: E402
import scan_chains  # noqa: E402

# Cycles shifted beyond the longest chain
MARGIN = 256
MIN_MARGIN = 64

# Pads in test mode, as the interface specification sets them
# None means steady and known at whatever level.
HELD = {"ce_n": "11", "we_n": "1", "re_n": "1", "wp_n": "0", "high": "00000000", "wready": "0", "rvalid": "0",
        "sdo": "0", "cle": None, "ale": None}

FIELD = re.compile(r"(\w+) (\S+)")


def run(command, log, environment=None):
    print(f"scan shift: {' '.join(command)} > {log}")
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        raise layout.CheckError(f"{command[0]} failed (exit {result.returncode}), see {log}")


def cell_models(settings, out, checks):
    """Write the standard cells' models from their Liberty functions, less the ones modelled by hand."""
    libraries = [path for path in settings.get("slow_libs", []) if "stdcell" in os.path.basename(path)]
    if not libraries:
        raise layout.CheckError("the flow settings name no standard cell library")
    raw = os.path.join(out, "cells_liberty.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries[0]}; write_verilog -noattr {raw}"],
        os.path.join(out, "cells.log"))
    by_hand = set(re.findall(r"^module (\w+)", layout.read_text(os.path.join(checks, "scan_cells.v"), "cell models"),
                             re.M))
    modules = re.findall(r"(module (\w+)\(.*?\nendmodule\n)", layout.read_text(raw, "cell models"), re.S)
    kept = [text for text, name in modules if name not in by_hand]
    models = os.path.join(out, "cells.v")
    with open(models, "w") as handle:
        handle.write("".join(kept))
    print(f"scan shift: {len(kept)} cell models from {os.path.basename(libraries[0])}, "
          f"{len(by_hand)} by hand ({', '.join(sorted(by_hand))})")
    return models


def shift_delay(edges):
    """Cycles from a bit's logged input to its logged output, for a chain with these clock edges.
    Times count half periods: rising edges are even and falling edges odd. The bench samples and then sets
    its inputs a quarter period after each falling edge."""
    time = -0.5
    for edge in edges:
        parity = 0 if edge == "rise" else 1
        time = math.floor(time) + 1
        if time % 2 != parity:
            time += 1
    return int(time) // 2


def read_log(path):
    cycles = []
    ended = False
    for line in layout.read_text(path, "simulation log").split("\n"):
        if line.startswith("scan: cycle "):
            words = line[len("scan: "):].split()
            cycles.append(dict(zip(words[0::2], words[1::2])))
        elif line.startswith("scan: end"):
            ended = True
        elif line.startswith("scan: "):
            print(line)
    return cycles, ended


def judge(cycles, ended, chains):
    faults = 0
    lengths = [len(edges) for edges in chains]
    print(f"scan shift: {len(cycles)} cycles logged, chain lengths {lengths}")
    if not ended:
        print("  FAULT: the simulation did not reach its end")
        faults += 1
    if len(cycles) < max(lengths) + MIN_MARGIN:
        print(f"  FAULT: {len(cycles)} cycles cannot show chains of {max(lengths)} flops")
        return faults + 1

    # Compare each chain's output with its input one shift delay earlier
    for chain, edges in enumerate(chains):
        length = len(edges)
        delay = shift_delay(edges)
        falling = edges.count("fall")
        steps = sum(1 for before, after in zip(edges, edges[1:]) if before == "rise" and after == "fall")
        inputs = [cycle["in"][chain] for cycle in cycles]
        outputs = [cycle["out"][chain] for cycle in cycles]
        compared = range(delay, len(cycles))
        unknown = sum(1 for index in compared if outputs[index] not in "01")
        same = sum(1 for index in compared if outputs[index] == inputs[index - delay])
        inverted = sum(1 for index in compared if outputs[index] in "01" and outputs[index] != inputs[index - delay])
        total = len(compared)
        polarity = "true" if same == total else "inverted" if inverted == total else None
        seen = None
        for trial in range(max(1, delay - MIN_MARGIN), min(len(cycles) - MIN_MARGIN, delay + MIN_MARGIN)):
            if all(outputs[index] == inputs[index - trial] for index in range(trial, len(cycles))):
                seen = trial
                break
        print(f"  chain {chain}: {scan_chains.SCAN_IN.format(chain)} -> "
              f"{scan_chains.SCAN_IN.format(chain + scan_chains.SCAN_OUT_OFFSET)}, {length} flops "
              f"({falling} on the falling edge, {steps} rising-to-falling steps), shift delay {delay} cycles")
        print(f"    {total} bits compared, {same} equal, {inverted} inverted, {unknown} unknown, delay seen "
              f"{seen if seen is not None else 'none'}: {'ok' if polarity else 'FAULT'}")
        if not polarity:
            faults += 1
            wrong = [index for index in compared if outputs[index] != inputs[index - delay]]
            print(f"    first wrong bit at cycle {wrong[0]}: out {outputs[wrong[0]]}, "
                  f"in {inputs[wrong[0] - delay]} at cycle {wrong[0] - delay}")

    # Check that the NAND and host pads stay as test mode sets them
    for name, level in HELD.items():
        values = [cycle.get(name, "?") for cycle in cycles]
        first = values[0]
        moved = [index for index, value in enumerate(values)
                 if (level is not None and value != level) or (level is None and value != first)
                 or any(bit not in "01" for bit in value)]
        text = f"held {level}" if level is not None else f"steady at {first}"
        print(f"  {name:<7} {text}: {len(values) - len(moved)} of {len(values)} cycles"
              f"{'' if not moved else f', first wrong at cycle {moved[0]} ({values[moved[0]]})'}: "
              f"{'ok' if not moved else 'FAULT'}")
        if moved:
            faults += 1
    for name, pull in (("io", "io_pull"), ("dqs", "dqs_pull")):
        driven = [index for index, cycle in enumerate(cycles)
                  if cycle.get(name) != cycle.get(pull) or cycle.get(pull) is None]
        print(f"  nand_{name:<4} follows the bench's weak level (not driven) in {len(cycles) - len(driven)} of "
              f"{len(cycles)} cycles{'' if not driven else f', first driven at cycle {driven[0]}'}: "
              f"{'ok' if not driven else 'FAULT'}")
        if driven:
            faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a stitched netlist.")
    parser.add_argument("--def", dest="def_path", default="build/flow/6_detail_place.def",
                        help="stitched layout, for the chains and the netlist")
    parser.add_argument("--netlist", help="simulate this Verilog netlist of the same layout instead")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--log", help="judge this simulation log as it is, with --lengths")
    parser.add_argument("--lengths", help="chain lengths, comma separated, for --log; every flop on the rising edge")
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    checks = os.path.dirname(os.path.abspath(__file__))
    root = os.path.dirname(checks)

    try:
        if arguments.log:
            if not arguments.lengths:
                raise layout.CheckError("--log needs --lengths")
            chains = [["rise"] * int(value) for value in arguments.lengths.split(",")]
            log = arguments.log
        else:
            # Take the chains from the layout
            os.makedirs(arguments.out, exist_ok=True)
            print(f"scan shift: settings {arguments.config}, layout {arguments.def_path}")
            settings = layout.read_settings(arguments.config)
            library = layout.read_lefs(settings.get("lefs", []))
            design = layout.read_def(arguments.def_path)
            trace = scan_chains.trace(design, library, settings.get("spare_prefix", [None])[0])
            for problem in trace.problems:
                print(f"  FAULT: {problem}")
            if trace.problems or any(record is None for record in trace.chains):
                raise layout.CheckError("the chains can't be traced, so the shift can't be checked")
            chains = [[trace.netlist.clock_edge(name) for name in record["members"]] for record in trace.chains]
            lengths = [len(edges) for edges in chains]

            # Write the netlist and the cell models, then simulate
            netlist = arguments.netlist
            if netlist is None:
                netlist = os.path.join(arguments.out, "netlist.v")
                run([arguments.openroad, "-exit", "-no_init", os.path.join(checks, "scan_netlist.tcl")],
                    os.path.join(arguments.out, "netlist.log"),
                    dict(os.environ, SCAN_DEF=arguments.def_path, SCAN_NETLIST=netlist))
            models = cell_models(settings, arguments.out, checks)
            log = os.path.join(arguments.out, "sim.log")
            if os.path.exists(log):
                os.remove(log)
            command = [os.path.join(root, "tools", "scan_sim.sh"), os.path.abspath(netlist), os.path.abspath(models),
                       os.path.abspath(log), f"+cycles={max(lengths) + MARGIN}"]
            print(f"scan shift: {' '.join(command)}")
            result = subprocess.run(command)
            print(f"scan shift: the simulation exited with {result.returncode}")

        print(f"scan shift: reading {log}")
        cycles, ended = read_log(log)
        faults = judge(cycles, ended, chains)
    except layout.CheckError as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    if faults:
        print(f"scan shift: {faults} faults")
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
