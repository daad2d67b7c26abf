#!/bin/sh
# Skipped walk entries of the threshold tracker
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source=${1:-${BUILD:-build}/walk/rtl/thr_track.sv}
out=${BUILD:-build}/walk_tests
case "$out" in
    /*) ;;
    *) out=$root/$out ;;
esac
mkdir -p "$out"

# Choose the rule: skip (release 1.2, the default) or edge (release 1.4)
rule=${WALK_RULE:-skip}
case "$rule" in
    skip) defines="" ;;
    edge) defines="-DEDGE_RULE" ;;
    *)
        echo "walk: unknown WALK_RULE $rule (skip or edge)"
        echo "WALK FAIL"
        exit 1
        ;;
esac
echo "walk: rule $rule"

# Build the bench against the chosen tracker
if [ ! -f "$source" ]; then
    echo "walk: $source not found (run make walk-sources for the release 1.2 copy, make edge-sources for 1.4)"
    echo "WALK FAIL"
    exit 1
fi
name=$(echo "$source" | sed 's|^\./||; s|[/.]|_|g')
if [ "$rule" = edge ]; then
    name=${name}_edge
fi
echo "walk: building tests/walk_tb.sv with $source"
start=$(date +%s)
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style $defines \
    --top-module walk_tb --Mdir "$out/$name" -o walk_tb tests/walk_tb.sv "$source" \
    > "$out/$name.build.log" 2>&1; then
    echo "walk: build failed, see $out/$name.build.log"
    echo "WALK FAIL"
    exit 1
fi
echo "walk: built in $(($(date +%s) - start)) s"

# Run it and judge the verdict
start=$(date +%s)
"$out/$name/walk_tb" > "$out/$name.log" 2>&1
echo "walk: ran in $(($(date +%s) - start)) s, log $out/$name.log"
grep "^rule: \|^case \|^offsets \|^FIGURE" "$out/$name.log"
if grep -q "^WALK PASS" "$out/$name.log"; then
    echo "WALK PASS (rule $rule, $source)"
    exit 0
fi
grep "^WALK FAIL" "$out/$name.log" || echo "walk: no verdict in $out/$name.log"
echo "WALK FAIL (rule $rule, $source)"
exit 1
