#!/bin/sh
# Self-test of the spare check
set -u
cd "$(dirname "$0")/.."

out=${BUILD:-build}/checks/spare_selftest
mkdir -p "$out"
failed=0

# Run the check on one layout and compare its verdict
expect() {
    verdict=$1
    name=$2
    def=$3
    shift 3
    python3 checks/spare_check.py --def "$def" "$@" > "$out/$name.log" 2>&1
    status=$?
    if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "^SPARE PASS" "$out/$name.log"; then
        echo "spare selftest: $name passes, as it must"
    elif [ "$verdict" = fail ] && [ $status -eq 1 ] && grep -q "^SPARE FAIL" "$out/$name.log"; then
        echo "spare selftest: $name fails, as it must: $(grep -m 1 FAULT "$out/$name.log" | sed 's/^ *//')"
    else
        echo "spare selftest: $name should $verdict (exit $status), see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# Write the small layouts
python3 tests/cases/spare_layout.py --out "$out/whole.def" || failed=$((failed + 1))
python3 tests/cases/spare_layout.py --out "$out/one_removed.def" --drop 5 || failed=$((failed + 1))
python3 tests/cases/spare_layout.py --out "$out/rail_tie.def" --rail || failed=$((failed + 1))

expect pass whole "$out/whole.def"
expect fail one_removed "$out/one_removed.def"
expect fail rail_tie "$out/rail_tie.def"

# Name a spare as used that still sits on its tie cells
python3 - "$out/whole.def" > "$out/used_tied.txt" <<'PY'
import sys
for line in open(sys.argv[1]):
    words = line.split()
    if len(words) > 2 and words[0] == "-" and words[1].startswith("spare_") and words[2] == "sg13g2_nand2_1":
        print(f"bound nand {words[1]}")
        break
PY
expect fail used_tied "$out/whole.def" --used "$out/used_tied.txt"

# Take one island out of a real layout, the one nearest the core's centre
if [ $# -gt 0 ]; then
    expect pass layout "$1"
    island=$(python3 - "$out/layout.log" "$1" <<'PY'
import sys
sys.path.insert(0, "checks")
import layout_reader as layout
design = layout.read_def(sys.argv[2], with_nets=False)
rows = [words for words in design.rows]
xs = [int(w[3]) for w in rows]
ys = [int(w[4]) for w in rows]
cx, cy = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
best = None
for component in design.components.values():
    if component.name.startswith("spare_"):
        distance = abs(component.x - cx) + abs(component.y - cy)
        if best is None or distance < best[0]:
            best = (distance, component.name.split("_")[1])
print(best[1] if best else "none")
PY
)
    if [ "$island" = none ] || [ -z "$island" ]; then
        echo "spare selftest: no island in $1"
        failed=$((failed + 1))
    else
        python3 tests/cases/spare_layout.py --from-def "$1" --drop "$island" --out "$out/layout_one_removed.def" \
            || failed=$((failed + 1))
        expect fail layout_one_removed "$out/layout_one_removed.def"
    fi
fi

if [ $failed -gt 0 ]; then
    echo "SPARE SELFTEST FAIL"
    exit 1
fi
echo "SPARE SELFTEST PASS"
