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

# Build the bench against the chosen tracker
if [ ! -f "$source" ]; then
    echo "walk: $source not found (run make walk-sources for the release 1.2 copy)"
    echo "WALK FAIL"
    exit 1
fi
name=$(echo "$source" | sed 's|^\./||; s|[/.]|_|g')
echo "walk: building tests/walk_tb.sv with $source"
start=$(date +%s)
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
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
grep "^case \|^offsets \|^FIGURE" "$out/$name.log"
if grep -q "^WALK PASS" "$out/$name.log"; then
    echo "WALK PASS ($source)"
    exit 0
fi
grep "^WALK FAIL" "$out/$name.log" || echo "walk: no verdict in $out/$name.log"
echo "WALK FAIL ($source)"
exit 1
