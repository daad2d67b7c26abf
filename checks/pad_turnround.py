#!/usr/bin/env python3
# SDR turn-round at the pads
#
# nand "Bus timing" counts the SDR turn-round in clk_nand cycles at the PHY's output flops. This report
# moves those figures to the pads of one routed layout, at the slow and fast corners:
#
#   RE_n's last rise to DQ driven    220 ns + DQ enable (least) - RE_n rise (most)
#   RE_n's last rise to WE_n low     280 ns + WE_n fall (least) - RE_n rise (most)
#
# and, for a chip reset during an SDR data output, from CE_n and RE_n rising with rst_n's fall to the
# first RESET's DQ and WE_n edges:
#
#   150 ns + release (least) - synchronizer clock (latest) + DQ enable (least) - reset assertion (most)
#   210 ns + release (least) - synchronizer clock (latest) + WE_n fall (least) - reset assertion (most)
#
# The cycle figures come from the bus engine and the reset synchronizer: the SDR rows are SDR_TURN_CYCLES + 4
# and + 7 cycles; after rst_n rises, the synchronizer's first flop takes it at a clk_nand rise E1, the
# engine raises the DQ enable 7 cycles and lowers WE_n 10 cycles after E1, and the PHY passes both on
# the next falling edge, so 150 and 210 ns after E1 at the least, E1 coming after rst_n's rise. The reset
# figures hold for a pulse of any length, the pulse adding to them, and leave out the synchronizer's
# recovery time, which would add too. The report gives delays and figures; it judges nothing, and fails
# only when a delay is missing or its timing session fails.

import argparse
import os
import subprocess
import sys

CORNERS = ("slow", "fast")
CYCLE_FIGURES_NS = {"sdr_dq": 220.0, "sdr_we": 280.0, "reset_dq": 150.0, "reset_we": 210.0}
DELAYS = ("re_rise_max", "dq_enable_min", "we_fall_min", "reset_assert_max", "release_min", "sync_latency_max")


def generate(arguments, corner, spef, report):
    """Write one corner's delays in a timing session."""
    log = report[:-len(".tsv")] + ".log"
    environment = dict(os.environ, TURN_CORNER=corner, TURN_DEF=arguments.def_path, TURN_SPEF=spef,
                       TURN_REPORT=report)
    command = [arguments.openroad, "-exit", "-no_init", "-threads", "4",
               os.path.join(arguments.checks, "pad_turnround.tcl")]
    print(f"pad turn-round: {corner}: {' '.join(command)} > {log}")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"pad turn-round: {corner}: the timing session failed (exit {result.returncode}), see {log}")
        return False
    return True


def read_report(path):
    """Return the delays of one report and the faults found in it."""
    if not os.path.isfile(path):
        return {}, [f"report {path} is missing"]
    values, faults = {}, []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("corner", "design", "parasitics"):
                continue
            if fields[0] == "clk_nand_period":
                values["period"] = float(fields[1])
            elif fields[0] in DELAYS:
                if len(fields) < 2 or fields[1] == "none":
                    faults.append(f"{fields[0]}: no path")
                else:
                    values[fields[0]] = float(fields[1])
            else:
                faults.append(f"unparsed line: {line.strip()}")
    for name in DELAYS:
        if name not in values and not any(fault.startswith(name) for fault in faults):
            faults.append(f"{name}: missing")
    if values.get("period") != 20.0:
        faults.append(f"clk_nand period {values.get('period')} ns, where the cycle figures take 20 ns")
    return values, faults


def figures(values):
    """The four turn-round figures at the pads."""
    start = values["release_min"] - values["sync_latency_max"] - values["reset_assert_max"]
    return {
        "sdr_dq": CYCLE_FIGURES_NS["sdr_dq"] + values["dq_enable_min"] - values["re_rise_max"],
        "sdr_we": CYCLE_FIGURES_NS["sdr_we"] + values["we_fall_min"] - values["re_rise_max"],
        "reset_dq": CYCLE_FIGURES_NS["reset_dq"] + start + values["dq_enable_min"],
        "reset_we": CYCLE_FIGURES_NS["reset_we"] + start + values["we_fall_min"],
    }


def main():
    parser = argparse.ArgumentParser(description="Give the SDR turn-round figures at the pads of a layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed layout")
    parser.add_argument("--spef", action="append", default=[], help="parasitics of a corner, CORNER=FILE")
    parser.add_argument("--out", required=True, help="folder of the reports")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--checks", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    spefs = dict(item.partition("=")[::2] for item in arguments.spef)
    os.makedirs(arguments.out, exist_ok=True)
    faults = 0
    rows = []
    for corner in CORNERS:
        if corner not in spefs:
            print(f"pad turn-round: {corner}: no parasitics given")
            faults += 1
            continue
        report = os.path.join(arguments.out, f"{corner}.tsv")
        if not generate(arguments, corner, spefs[corner], report):
            faults += 1
            continue
        values, problems = read_report(report)
        for problem in problems:
            print(f"pad turn-round: {corner}: {problem}")
        faults += len(problems)
        if problems:
            continue
        print(f"pad turn-round: {corner}: " + ", ".join(f"{name} {values[name]:.3f} ns" for name in DELAYS))
        rows.append((corner, figures(values)))

    summary = os.path.join(arguments.out, "summary.tsv")
    with open(summary, "w") as handle:
        handle.write("corner\tfigure\tcycles_ns\tpads_ns\n")
        for corner, values in rows:
            for name, value in values.items():
                handle.write(f"{corner}\t{name}\t{CYCLE_FIGURES_NS[name]:.1f}\t{value:.2f}\n")
                print(f"pad turn-round: {corner}: {name:<8} {CYCLE_FIGURES_NS[name]:6.1f} ns in cycles, "
                      f"{value:7.2f} ns at the pads")
    print(f"pad turn-round: wrote {summary}")
    if faults:
        print(f"pad turn-round: {faults} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
