#!/usr/bin/env python3
# Known control outputs after reset

import argparse
import os
import re
import subprocess
import sys

# Outputs that must never be unknown once reset has ended
PLAIN = ["host_wready", "host_rvalid", "nand_ce_n[0]", "nand_ce_n[1]", "nand_we_n", "nand_re_n", "nand_cle",
         "nand_ale", "nand_wp_n", "ring_sdo"]
SHARED = [f"host_data[{bit}]" for bit in range(16)] + [f"nand_io[{bit}]" for bit in range(8)] + ["nand_dqs"]

LINE = re.compile(r"^xprop: output (\S+) (plain|shared) unknown (\d+) of (\d+) samples, first unknown ([^,]+), "
                  r"known from ([^,]+), value (\S+), unknown in reset (\d+) of (\d+)")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--log", help="judge this simulation log as it is, without running the simulation")
    parser.add_argument("--out", default="build/checks/xprop/sim.log")
    parser.add_argument("--min-samples", type=int, default=1000)
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    log = arguments.log
    if log is None:
        log = arguments.out
        command = [os.path.join(root, "tools", "xprop.sh"), os.path.abspath(log)]
        print(f"xprop: running {' '.join(command)}")
        if os.path.exists(log):
            os.remove(log)
        result = subprocess.run(command)
        print(f"xprop: the simulation exited with {result.returncode}")

    print(f"xprop: reading {log}")
    if not os.path.isfile(log):
        print(f"xprop: log {log} is missing")
        print("XPROP FAIL")
        return 1
    with open(log, errors="replace") as handle:
        lines = handle.read().split("\n")

    faults = 0
    found = {}
    ended = False
    released = False
    window = None
    errors = []
    for line in lines:
        matched = LINE.match(line)
        if matched:
            name, kind, unknown, samples, first, known, value, in_reset, reset_samples = matched.groups()
            found[name] = {"kind": kind, "unknown": int(unknown), "samples": int(samples), "first": first,
                           "known": known, "value": value, "in_reset": int(in_reset),
                           "reset_samples": int(reset_samples)}
        elif line.startswith("xprop: rst_n low from"):
            released = True
            print(line)
        elif line.startswith("xprop: window"):
            window = line
            print(line)
        elif line.startswith("xprop: end"):
            ended = True
        elif line.startswith(("ERROR", "Error", "FATAL", "Fatal")) or "%Error" in line:
            errors.append(line.strip())
        elif line.startswith("xprop: "):
            print(line)

    # Judge each output
    if errors:
        print(f"  FAULT: the simulation reports {len(errors)} errors, the first: {errors[0]}")
        faults += 1
    if not released:
        print("  FAULT: the log shows no reset released")
        faults += 1
    if window is None or not ended:
        print("  FAULT: the simulation did not reach the end of its sampling window")
        faults += 1
    print(f"  {'output':<14} {'kind':<6} {'unknown':>15}  {'first unknown':<14} {'known from':<12} "
          f"{'value':<5} {'in reset':>10}")
    for name in PLAIN + SHARED:
        record = found.get(name)
        if record is None:
            print(f"  {name:<14} missing from the log   <- FAULT")
            faults += 1
            continue
        expected_kind = "plain" if name in PLAIN else "shared"
        verdict = ""
        if record["unknown"] or record["samples"] < arguments.min_samples or record["kind"] != expected_kind:
            verdict = "   <- FAULT"
            faults += 1
        print(f"  {name:<14} {record['kind']:<6} {record['unknown']:>6} of {record['samples']:<6}  "
              f"{record['first']:<14} {record['known']:<12} {record['value']:<5} "
              f"{record['in_reset']:>4} of {record['reset_samples']}{verdict}")
    print("  plain outputs must be 0 or 1; shared pads are held weakly by the bench, so X there means an "
          "unknown output enable or driven value")
    if faults:
        print(f"xprop: {faults} faults")
        print("XPROP FAIL")
        return 1
    print("XPROP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
