#!/bin/bash
# Registers changed by the walk ECO
set -u
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "usage: $0 OLD.v NEW.v LIST [EXPECTED...]" >&2
    exit 4
fi
old=$1
new=$2
list=$3
shift 3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

for file in "$old" "$new"; do
    [ -s "$file" ] || { echo "walk_diff: $file is missing or empty"; exit 4; }
done

# Work in the real folder
# The checker refuses a path through a link and inputs in its own folder.
work=$(readlink -f "$(dirname "$list")")/diff
rm -rf "$work"
mkdir -p "$work/in" "$work/out"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"
start=$(date +%s)

# Write the job
# Both sides are gate netlists with the same pads, so the pads are read from their Liberty as boxes. The
# claim is strict: one register to one, compared at every pin from the same start state.
libs=(
    "$(readlink -f "$platform")/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$(readlink -f "$platform")/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
    "$(readlink -f "$kit")/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
    "$(readlink -f "$kit")/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)
{
    echo "input_paths: ['in/old.v', 'in/new.v']"
    echo "verilog_design1_top: 'oatmeal_chip'"
    echo "verilog_design2_top: 'oatmeal_chip'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "registers: paired"
    echo "clock: ['clk_core', 'clk_nand', 'clk_host', 'clk_ring', 'nand_dqs']"
    echo "control_rule: off"
    echo "logic_that_cancels: allow"
    echo "max_reported_differences: 100000"
    echo "report_json: 'out/report.json'"
    echo "log_file: 'out/eqcheck.log'"
    echo "threads: 4"
    echo "budget_wall_s: 1800"
} > "$work/job.yaml"

# Compare the netlists
echo "walk_diff: comparing $(basename "$old") with $(basename "$new"), log $work/eqcheck.out"
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
grep "Verdict:" "$work/eqcheck.out" | sed 's/.*\[eqcheck\] /walk_diff: /'
echo "walk_diff: eqcheck exit $status after $(($(date +%s) - start)) s"

# Only equal (0) or different (1) is an answer
if [ $status -gt 1 ]; then
    echo "walk_diff: FAIL, the check gave no answer"
    exit 2
fi

# Read the points that differ
python3 - "$work/out/report.json" "$list" "$@" <<'EOF'
import fnmatch
import json
import sys

report = json.load(open(sys.argv[1]))
list_file = sys.argv[2]
expected = sys.argv[3:]
failures = []

# Registers added or removed
designs = {design["role"]: design for design in report["designs"]}
stores = report["counted"]["stores"]
if stores[0] != stores[1]:
    failures.append(f"{stores[0]} registers in the old netlist, {stores[1]} in the new")
for role, design in designs.items():
    one_sided = design["free_variables"]["one_sided"] + design["compare_points"]["one_sided"]
    if one_sided:
        failures.append(f"{one_sided} points of the {role} have no partner")
for item in report["diagnosis"].get("unmatched", []):
    failures.append(f"unmatched: {item}")
if report["diagnosis"].get("undecided", 0):
    failures.append(f"{report['diagnosis']['undecided']} points undecided")
comparison = report["comparison"]
if comparison.get("differences_truncated"):
    failures.append("the list of differences is cut short")

# Changed points: a register's pin (NAME:pin), else a port or macro pin
registers = {}
others = []
for difference in comparison.get("differences", []):
    point = difference["candidate"]
    name, _, pin = point.rpartition(":")
    if name and pin in ("data", "clock", "reset", "set", "enable"):
        registers.setdefault(name, []).append(pin)
    else:
        others.append(point)
for point in others:
    failures.append(f"{point} differs, and it is not a register's pin")
for name, pins in registers.items():
    if pins != ["data"]:
        failures.append(f"{name} differs at {', '.join(pins)}, not only at its data")

# Hold the set to the expected groups
# Each pattern must match a changed register, and each changed register a pattern.
if expected:
    for name in registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in expected):
            failures.append(f"{name} changed but is not expected")
    for pattern in expected:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            failures.append(f"no changed register matches {pattern}")

for name in sorted(registers):
    print(f"walk_diff: changed {name}")
print(f"walk_diff: {len(registers)} registers changed, {stores[1]} compared")
if report["verdict"] == "EQUIVALENT" or not registers:
    failures.append("no register changed")
if failures:
    for failure in failures:
        print(f"walk_diff: {failure}")
    print("walk_diff: FAIL")
    sys.exit(1)
with open(list_file, "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(registers)))
print(f"walk_diff: wrote {list_file}")
EOF
