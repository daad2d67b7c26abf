#!/bin/sh
# Build and run the infrastructure testbenches
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/infra
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$root/tests/infra_cells.sv $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cd "$root"

build() {
    name=$1
    shift
    echo "building $name"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
        --top-module infra_${name}_tb --Mdir "$out/$name" -o "$name" \
        "tests/infra_${name}_tb.sv" "$@" $models > "$out/$name.build.log" 2>&1
}

# Run once clean, where PASS is needed, and once with a fault, where FAIL is needed
check() {
    name=$1
    word=$(echo "$name" | tr a-z A-Z)
    "$out/$name/$name" > "$out/$name.log"
    if grep -q "INFRA $word PASS" "$out/$name.log"; then
        echo "$name: pass"
    else
        echo "$name: FAIL (see $out/$name.log)"
        status=1
    fi
    "$out/$name/$name" +fault > "$out/$name.fault.log"
    if grep -q "INFRA $word FAIL" "$out/$name.fault.log"; then
        echo "$name with a fault: fails as it must"
    else
        echo "$name with a fault: PASSED, so the bench misses the fault"
        status=1
    fi
}

mkdir -p "$out"
status=0

build fifo rtl/sync_2ff.sv rtl/async_fifo.sv
build ring rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clk_test_mux.sv rtl/pulse_sync.sv rtl/clk_rst_gen.sv rtl/cfg_ring.sv
build host rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clk_test_mux.sv rtl/async_fifo.sv rtl/clk_rst_gen.sv rtl/host_if.sv
build bist rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clk_gate.sv rtl/clk_test_mux.sv rtl/clk_mux.sv rtl/buf_ram.sv rtl/hist_ram.sv rtl/mbist_ctrl.sv rtl/mbist_collar.sv

check fifo
check ring
check host
check bist

"$out/bist/bist" +stuck > "$out/bist.stuck.log"
if grep -q "INFRA BIST PASS" "$out/bist.stuck.log"; then
    echo "bist with stuck bits: each faulty macro reported"
else
    echo "bist with stuck bits: FAIL (see $out/bist.stuck.log)"
    status=1
fi

if [ $status -eq 0 ]; then
    echo "INFRA ALL PASS"
else
    echo "INFRA FAIL"
fi
exit $status
