#!/bin/sh
# Four-state reset simulation of the chip
set -u
cd "$(dirname "$0")/.."

log=${1:-build/checks/xprop/sim.log}
[ $# -gt 0 ] && shift
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mkdir -p "$(dirname "$log")"

# List the design with its packages first
# XPROP_RTL names another copy of the sources, such as the patched one of an ECO.
rtl=${XPROP_RTL:-rtl}
history_macro=${HISTORY_MACRO:-RM_IHPSG13_1P_512x64_c2_bm_bist}
files=$(ls $rtl/*_pkg.sv; ls $rtl/*.sv | grep -v '_pkg\.sv$')
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/$history_macro.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_io/verilog/sg13g2_io.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"

# Compile and run in four states
echo "xprop: poppy sim, $(echo $files | wc -w) design files, log $log"
poppy sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --threads 4 --top xprop_tb \
    tests/xprop_tb.sv $files $models "$@" > "$log" 2>&1
status=$?
echo "xprop: simulator exit $status"
exit $status
