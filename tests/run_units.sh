#!/usr/bin/env bash
# Run the decoder and encoder unit testbench
set -euo pipefail

width=${1:-8}
if [ "$width" -lt 7 ] || [ "$width" -gt 12 ]; then
  echo "P must be 7 to 12, not $width"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/${BUILD:-build}/datapath/units_p$width
cases=${CASES:-tests/cases/bch_vectors.hex}

sources=(
  rtl/bch_pkg.sv
  rtl/bch_read_queue.sv
  rtl/bch_gearbox.sv
  rtl/bch_syn.sv
  rtl/bch_bm.sv
  rtl/bch_chien.sv
  rtl/bch_enc.sv
  tests/bch_units_tb.sv
)

# build the simulator
cd "$root"
mkdir -p "$build"
echo "building the unit testbench at P = $width in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-SYMRSVDWORD -Wno-INITIALDLY \
  -GP="$width" --top-module bch_units_tb -Mdir "$build" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "units at P = $width: FAIL (build)"
  exit 1
}

# run every case
echo "running $cases"
status=0
"$build/Vbch_units_tb" +cases="$cases" 2>&1 | tee "$build/run.log" || status=$?
if [ "$status" -eq 0 ] && grep -q '^PASS' "$build/run.log"; then
  echo "units at P = $width: PASS"
else
  echo "units at P = $width: FAIL"
  exit 1
fi
