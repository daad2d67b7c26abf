#!/bin/sh
# Directed tests of BIST and the failed-decode walk
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/${BUILD:-build}/directed
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"
mkdir -p "$out"
status=0

# Build a bench, or fail the run
build() {
    name=$1
    shift
    echo "building $name"
    if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module "$name" --Mdir "$out/$name" -o "$name" "$@" > "$out/$name.build.log" 2>&1; then
        echo "$name: FAIL (build, see $out/$name.build.log)"
        status=1
        return 1
    fi
}

# Run a bench and look for its verdict
run() {
    name=$1
    word=$2
    log=$3
    shift 3
    "$out/$name/$name" "$@" > "$out/$log.log" 2>&1
    grep "^FIGURE\|^offsets" "$out/$log.log"
    if grep -q "^$word PASS" "$out/$log.log"; then
        echo "$log: pass"
    else
        grep "^$word FAIL" "$out/$log.log" || echo "$log: no verdict"
        echo "$log: FAIL (see $out/$log.log)"
        status=1
    fi
}

# Stuck BIST enable of a history bank, and the same bench without the fault
if build bist_enable_tb tests/bist_enable_tb.sv tests/infra_bist_tb.sv rtl/sync_2ff.sv rtl/reset_sync.sv \
    rtl/clk_gate.sv rtl/clk_test_mux.sv rtl/clk_mux.sv rtl/buf_ram.sv rtl/hist_ram.sv rtl/mbist_ctrl.sv \
    rtl/mbist_collar.sv tests/infra_cells.sv $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; then
    run bist_enable_tb "BIST ENABLE" bist_enable_stuck
    run bist_enable_tb "BIST ENABLE" bist_enable_clean +clean
fi

# Walk after a heavy decode
if build walk_repeat_tb tests/walk_repeat_tb.sv rtl/thr_track.sv; then
    run walk_repeat_tb WALK walk_repeat
fi

if [ $status -eq 0 ]; then
    echo "DIRECTED ALL PASS"
else
    echo "DIRECTED FAIL"
fi
exit $status
