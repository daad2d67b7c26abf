#!/bin/bash
# Equivalence of the placed netlist with the RTL
set -u
cd "$(dirname "$0")/.."

flow=${FLOW_DIR:-build/flow}
stage=${EQUIV_STAGE:-6_detail_place}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
io_lib=$platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

# Work in the real folder
# The checker refuses a path through a link, and build/ is one.
mkdir -p "${BUILD:-build}/equiv"
work=$(readlink -f "${BUILD:-build}/equiv")
rm -rf "$work/in" "$work/out" "$work/broken"
mkdir -p "$work/in" "$work/out"
start=$(date +%s)

# Write the netlist of the stage
echo "equiv: netlist of $stage"
EQUIV_ODB=$flow/$stage.odb EQUIV_NETLIST=$work/in/net.v \
    laypnr -exit tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1 || {
    tail -20 "$work/netlist.log"
    exit 5
}

# Model the pad cells from their Liberty
# The checker takes pad cells for boxes, and the reference can't hold a cell whose inout pin hangs on
# one bit of a bus port. Input and output pads become wires, so that scan_en and test_mode reach the
# core as constants. A bidirectional pad becomes a box whose pad pin is read as an input, the same box
# on both sides, so its core pins are compared and its received data is one shared variable.
echo "equiv: pad models from $(basename "$io_lib")"
python3 - "$io_lib" "$work/in/pads.v" <<'EOF' || exit 4
import re
import sys

text = open(sys.argv[1]).read()
out = open(sys.argv[2], "w")
out.write("// Pad cells as the equivalence check reads them\n")
for cell in re.finditer(r'\bcell\s*\(\s*"?(sg13g2_IOPad\w+)"?\s*\)\s*\{', text):
    name = cell.group(1)

    # Find the body of the cell
    depth = 0
    for end in range(cell.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[cell.end():end]

    # Collect the signal pins
    pins = []
    for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)', body):
        fields = dict(re.findall(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', pin.group(2)))
        three_state = "three_state" in fields or fields.get("direction") == "inout"
        pins.append((pin.group(1), fields.get("direction"), fields.get("function"), three_state))
    if not pins:
        out.write(f"\nmodule {name};\nendmodule\n")
        continue

    # Write a box where a pin has three states, else the functions
    box = any(three_state for *_, three_state in pins)
    ports = []
    for pin, direction, *_ in pins:
        kind = "output" if direction == "output" else "input"
        ports.append(f"{kind} wire {pin}")
    out.write("\n(* blackbox *)\n" if box else "\n")
    out.write(f"module {name} ({', '.join(ports)});\n")
    if not box:
        names = {pin for pin, *_ in pins}
        for pin, direction, function, _ in pins:
            if direction != "output":
                continue
            match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*('?)\s*", function or "")
            if not match or match.group(2) not in names:
                sys.exit(f"equiv: {name}/{pin} has a function this model can't take: {function}")
            invert = "~" if match.group(1) or match.group(3) else ""
            out.write(f"  assign {pin} = {invert}{match.group(2)};\n")
    out.write("endmodule\n")
EOF

# Write the reference from the RTL
echo "equiv: reference of oatmeal_chip from $(echo $rtl | wc -w) RTL files"
gatesyn ref --top oatmeal_chip \
    --lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    --lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
    --lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl "$work/in/pads.v" \
    > "$work/ref.log" 2>&1 || {
    grep -E "ERROR|UTIL-" "$work/ref.log"
    exit 4
}

# Write the job
sed -e "s|@PLATFORM@|$(readlink -f "$platform")|g" -e "s|@KIT@|$(readlink -f "$kit")|g" \
    tools/equiv_job.yaml > "$work/job.yaml"

# Run the check in the folder above its inputs
prove() {
    (cd "$1" && eqcheck --config job.yaml > eqcheck.out 2>&1)
    local status=$?
    grep "Verdict:" "$1/eqcheck.out" | sed 's/.*\[eqcheck\] /equiv: /'
    grep "diagnosis:" "$1/eqcheck.out" | head -5 | sed 's/.*\[eqcheck\] /equiv: /'
    return $status
}

# Prove the netlist
echo "equiv: proving, log $work/eqcheck.out"
prove "$work"
status=$?
echo "equiv: eqcheck exit $status after $(($(date +%s) - start)) s"
if [ $status -ne 0 ] || [ "${1:-}" != "--broken" ]; then
    exit $status
fi

# Break one gate in a copy and see the check fail
# The first two-input AND becomes an OR, and only a verdict of not equivalent (exit 1) passes.
broken=$work/broken
mkdir -p "$broken/in" "$broken/out"
cp "$work/in/ref.v" "$work/in/ref.v.boxes" "$work/in/pads.v" "$broken/in/"
cp "$work/job.yaml" "$broken/"
gate=$(grep -m 1 -n "^ *sg13g2_and2_1 " "$work/in/net.v" | cut -d: -f1)
sed "${gate}s/sg13g2_and2_1 /sg13g2_or2_1 /" "$work/in/net.v" > "$broken/in/net.v"
echo "equiv: broken copy, line $gate: $(sed -n "${gate}p" "$broken/in/net.v" | sed 's/^ *//')"
prove "$broken"
status=$?
echo "equiv: eqcheck exit $status on the broken copy"
[ $status -eq 1 ]
