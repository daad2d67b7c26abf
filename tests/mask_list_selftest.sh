#!/bin/sh
# Self-test of the mask list check
set -u
cd "$(dirname "$0")/.."

python=${PYTHON_EXE:-python3}
out=${BUILD:-build}/checks/mask_list_selftest
mkdir -p "$out"
failed=0

# Run the check on a pair of layouts and compare its verdict, its reason and one line of its log
expect() {
    verdict=$1
    name=$2
    base=$3
    new=$4
    reason=$5
    detail=${6:-}
    echo "mask list selftest: $name"
    timeout 300 "$python" checks/mask_list.py --base "$base" --new "$new" --out "$out/$name.tsv" \
        > "$out/$name.log" 2>&1
    status=$?
    line=$(grep "^MASK LIST \(PASS\|FAIL\)" "$out/$name.log" | tail -n 1)
    if [ -n "$detail" ] && ! grep -q -- "$detail" "$out/$name.log"; then
        echo "  lacks '$detail', see $out/$name.log"
        failed=$((failed + 1))
    elif [ "$verdict" = pass ] && [ $status -eq 0 ] && echo "$line" | grep -q "^MASK LIST PASS: $reason"; then
        echo "  passes, as it must: $line"
    elif [ "$verdict" = fail ] && [ $status -eq 1 ] && echo "$line" | grep -q "^MASK LIST FAIL: .*$reason"; then
        echo "  fails, as it must: $line"
    else
        echo "  should $verdict with '$reason' (exit $status, verdict '${line:-none}'), see $out/$name.log"
        failed=$((failed + 1))
    fi
}

# Write the small layouts
cases=$out/cases
"$python" tests/cases/mask_list/generate.py "$cases" || failed=$((failed + 1))

expect pass identity "$cases/base.gds" "$cases/base.gds" "no mask changed"
expect pass metal_only "$cases/base.gds" "$cases/metal_only.gds" "Metal1, Metal2, Via1 changed" \
    "Metal2.drawing 10/0: 1 shapes, 1458.000 um2 changed, allowed"
expect fail activ "$cases/base.gds" "$cases/activ.gds" "Activ.drawing 1/0 changed outside the metal and via masks"
expect fail cont "$cases/base.gds" "$cases/cont.gds" "Cont.drawing 6/0 changed outside the metal and via masks" \
    "Cont.drawing 6/0: 40000 shapes, 1024.000 um2 changed, not allowed"
expect fail seal_metal "$cases/base.gds" "$cases/seal_metal.gds" "seal ring differs on Metal2.drawing 10/0"
expect pass flat "$cases/flat.gds" "$cases/flat.gds" "no mask changed"
expect fail flat_seal_metal "$cases/flat.gds" "$cases/flat_seal_metal.gds" "seal ring differs on Metal2.drawing 10/0"
expect fail top_name "$cases/base.gds" "$cases/top_name.gds" "top cells differ"
expect fail die_box "$cases/base.gds" "$cases/die_box.gds" "die boxes differ"
expect fail missing "$cases/base.gds" "$cases/absent.gds" "is missing"
expect fail not_gds "$cases/base.gds" "$cases/not_gds.gds" "can't be read"

if [ $failed -gt 0 ]; then
    echo "MASK LIST SELFTEST FAIL: $failed unexpected verdicts"
    exit 1
fi
echo "MASK LIST SELFTEST PASS"
