#!/bin/sh
# Scan shift simulation of a netlist
set -u
cd "$(dirname "$0")/.."

netlist=$1
cells=$2
log=$3
shift 3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
history_macro=${HISTORY_MACRO:-RM_IHPSG13_1P_512x64_c2_bm_bist}
mkdir -p "$(dirname "$log")"

# Compile and run in four states
echo "scan sim: poppy sim on $netlist, log $log"
poppy sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 4 --top scan_shift_tb \
    checks/scan_shift_tb.sv "$netlist" "$cells" checks/scan_cells.v \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_sram/verilog/$history_macro.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$@" > "$log" 2>&1
status=$?
echo "scan sim: simulator exit $status"
exit $status
