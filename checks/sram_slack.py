#!/usr/bin/env python3
# Setup slack of the functional SRAM paths

import argparse
import os
import re
import subprocess
import sys

# Target of the specification
MIN_SLACK_NS = 0.4
MODES = ("func", "bist")

# Pins that carry no functional path
# Clocks start paths rather than end them, the BIST pins are the collar's, and the delay trims are tied.
SKIPPED = re.compile(r"^[AB]_(CLK|DLY|BIST_.*)$")

# Functional pin groups that every macro port must show
GROUPS = ("ADDR", "DIN", "DOUT", "MEN", "WEN", "REN")


def generate(arguments, mode, report):
    """Write one mode's report in an OpenSTA session."""
    os.makedirs(os.path.dirname(report), exist_ok=True)
    log = report[:-len(".tsv")] + ".log"
    environment = dict(os.environ, SRAM_MODE=mode, SRAM_DEF=arguments.def_path, SRAM_SPEF=arguments.spef or "",
                       SRAM_REPORT=report)
    command = [arguments.openroad, "-exit", "-no_init", "-threads", "4", os.path.join(arguments.checks, "sram_slack.tcl")]
    print(f"sram slack: {mode}: {' '.join(command)} > {log}")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"sram slack: {mode}: the timing session failed (exit {result.returncode}), see {log}")


def read_report(path):
    if not os.path.isfile(path):
        return None, f"report {path} is missing"
    header = {}
    macros = {}
    pins = []
    complete = False
    with open(path, errors="replace") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "pin" and len(fields) == 6:
                _, instance, name, direction, slack, other = fields
                pins.append({"instance": instance, "pin": name, "direction": direction,
                             "slack": None if slack == "none" else float(slack), "other": other})
            elif fields[0] == "macro" and len(fields) == 3:
                macros[fields[1]] = fields[2]
            elif fields[0] == "end":
                complete = True
            elif len(fields) == 2:
                header[fields[0]] = fields[1]
    if not complete:
        return None, f"report {path} ends early (no end line)"
    return {"header": header, "macros": macros, "pins": pins}, None


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def judge(mode, report, allow_estimated):
    """Print a mode's figures and return its faults."""
    faults = 0
    header = report["header"]
    print(f"{mode}: {header.get('design', '?')}, {header.get('parasitics', '?')}, "
          f"libraries {header.get('libraries', '?')}")
    if header.get("mode") != mode:
        print(f"  FAULT: the report is of mode {header.get('mode')}")
        faults += 1
    if not header.get("parasitics", "").startswith("spef"):
        if allow_estimated:
            print("  note: parasitics are estimated, so these figures are not the routed ones")
        else:
            print("  FAULT: parasitics are estimated; give the routed SPEF, or --allow-estimated before routing")
            faults += 1
    masters = sorted(set(report["macros"].values()))
    print(f"  {len(report['macros'])} macros: "
          + ", ".join(f"{sum(1 for value in report['macros'].values() if value == master)} {master}"
                      for master in masters))
    if len(report["macros"]) != 8:
        print("  FAULT: eight macros expected")
        faults += 1

    # Find the worst slack of each bus of each macro
    worst = {}
    for pin in report["pins"]:
        if SKIPPED.match(bus(pin["pin"])):
            continue
        key = (pin["instance"], bus(pin["pin"]))
        entry = worst.setdefault(key, {"slack": None, "pin": None, "other": "", "count": 0, "untimed": []})
        entry["count"] += 1
        if pin["slack"] is None:
            entry["untimed"].append(pin)
        elif entry["slack"] is None or pin["slack"] < entry["slack"]:
            entry.update(slack=pin["slack"], pin=pin["pin"], other=pin["other"])
    judged = 0
    for (instance, name), entry in sorted(worst.items()):
        tied = [pin for pin in entry["untimed"] if "tie" in pin["other"] or pin["other"].startswith("0 loads")]
        untimed = [pin for pin in entry["untimed"] if pin not in tied]
        if entry["slack"] is None:
            text = "no timed path"
        else:
            text = f"{entry['slack']:7.3f} ns at {entry['pin']} ({entry['other']})"
            judged += entry["count"] - len(entry["untimed"])
        verdict = ""
        if entry["slack"] is not None and entry["slack"] < MIN_SLACK_NS:
            verdict = "   <- FAULT"
            faults += 1
        notes = []
        if tied:
            notes.append(f"{len(tied)} tied or unloaded")
        if untimed:
            notes.append(f"{len(untimed)} untimed: {', '.join(pin['pin'] for pin in untimed[:3])}")
        print(f"  {instance} {name:<6} {entry['count']:>3} pins  {text}{'  [' + '; '.join(notes) + ']' if notes else ''}"
              f"{verdict}")
        if untimed:
            print(f"  FAULT: {instance} {name} has pins with no timed path and no tie")
            faults += 1

    # Check that every port of every macro shows its functional groups
    for instance, master in sorted(report["macros"].items()):
        ports = ("A", "B") if "_2P_" in master else ("A",)
        for port in ports:
            for group in GROUPS:
                entry = worst.get((instance, f"{port}_{group}"))
                if entry is None or entry["slack"] is None:
                    print(f"  FAULT: {instance} {port}_{group} has no timed path")
                    faults += 1
    print(f"  {mode}: {judged} pins timed, {faults} faults, target at least {MIN_SLACK_NS} ns")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold every functional SRAM path to its setup slack target.")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def", help="routed layout")
    parser.add_argument("--spef", default="", help="its parasitics at the slow corner")
    parser.add_argument("--out", default="build/checks/sram_slack", help="folder of the reports")
    parser.add_argument("--report", action="append", default=[],
                        help="judge this report as it is (MODE=FILE), without a timing session")
    parser.add_argument("--allow-estimated", action="store_true",
                        help="accept placement estimates in place of the routed parasitics")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--checks", default=os.path.dirname(os.path.abspath(__file__)))
    arguments = parser.parse_args()

    reports = {}
    for item in arguments.report:
        mode, _, path = item.partition("=")
        reports[mode] = path
    if not reports:
        for mode in MODES:
            reports[mode] = os.path.join(arguments.out, f"{mode}.tsv")
            generate(arguments, mode, reports[mode])

    faults = 0
    for mode in MODES:
        if mode not in reports:
            print(f"sram slack: {mode}: no report given")
            faults += 1
            continue
        print(f"sram slack: reading {reports[mode]}")
        report, error = read_report(reports[mode])
        if report is None:
            print(f"sram slack: {mode}: {error}")
            faults += 1
            continue
        faults += judge(mode, report, arguments.allow_estimated)
    if faults:
        print(f"sram slack: {faults} faults")
        print("SRAM SLACK FAIL")
        return 1
    print("SRAM SLACK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
