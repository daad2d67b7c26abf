#!/usr/bin/env bash
# Run the NAND side unit testbench in NV-DDR and in SDR on one copy of the RTL
# usage: tests/nand_unit_run.sh [RTL_DIR] [RUN ...]   runs: nvddr, sdr (default both)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-rtl}
shift || true
runs=("$@")
if [ "${#runs[@]}" -eq 0 ]; then
    runs=(nvddr sdr)
fi
cd "$root"
case "$rtl" in
    /*) ;;
    *) rtl=$root/$rtl ;;
esac
cells=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || { echo "nand unit: $file is missing"; exit 1; }
done
tag=$(echo "$rtl" | sha1sum | cut -c1-8)
build=$root/${BUILD:-build}/nand/unit_$tag
mkdir -p "$build"

echo "nand unit: building on $rtl in $build"
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
    -Wno-MULTIDRIVEN -Wno-ZERODLY --Mdir "$build" --top-module nand_unit_tb -o nand_unit_tb \
    tests/nand_unit_tb.sv "$rtl/nand_pkg.sv" "$rtl/nand_seq.sv" "$rtl/nand_bus.sv" "$rtl/nand_porta.sv" \
    "$rtl/nand_phy.sv" "$rtl/dly_line.sv" "$rtl/dly_tap.sv" "$rtl/nand_clk_mux.sv" "$rtl/async_fifo.sv" \
    "$rtl/sync_2ff.sv" "$rtl/clk_gate.sv" "$rtl/clk_test_mux.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "nand unit: FAIL (build)"; exit 1; }

status=0
for run in "${runs[@]}"; do
    case "$run" in
        nvddr) args=() ;;
        sdr) args=(+sdr) ;;
        *) echo "nand unit: no run $run"; exit 2 ;;
    esac
    if "$build/nand_unit_tb" "${args[@]}" > "$build/$run.log" 2>&1 && grep -q '^PASS nand_unit_tb' "$build/$run.log"; then
        grep "turn-round:\|step 7: .* per sector" "$build/$run.log" || true
        echo "nand unit $run: PASS"
    else
        grep "ERROR\|FAIL" "$build/$run.log" | head -8
        echo "nand unit $run: FAIL (log $build/$run.log)"
        status=1
    fi
done
exit $status
