#!/usr/bin/env bash
# Each layout and test checker must fail on its bad input
set -u
cd "$(dirname "$0")/.."

out=${BUILD:-build}/checks/selftest
cases=tests/cases
mkdir -p "$out"
passed=0
failed=0

# Run a checker, and look for its closing verdict and the lines that say why
run_case() {
    local want=$1
    local name=$2
    local command=$3
    shift 3
    local log=$out/$name.log
    bash -c "$command" > "$log" 2>&1
    local status=$?
    local verdict=FAIL
    local done="fails"
    if [ "$want" = pass ]; then
        verdict=PASS
        done="passes"
    fi
    local missing=""
    if ! tail -n 1 "$log" | grep -q "$verdict"; then
        missing="a closing $verdict line"
    fi
    for pattern in "$@"; do
        if ! grep -q -E -- "$pattern" "$log"; then
            missing="${missing:+$missing, }'$pattern'"
        fi
    done
    if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } || { [ "$want" = fail ] && [ "$status" -ne 0 ]; }; then
        if [ -z "$missing" ]; then
            echo "selftest: $name $done as it must"
            passed=$((passed + 1))
            return
        fi
    fi
    echo "selftest: $name did not $want as it must (exit $status, missing $missing), see $log"
    failed=$((failed + 1))
}

expect_fail() {
    run_case fail "$@"
}

expect_pass() {
    run_case pass "$@"
}

# Floorplan: a turned buffer, two swapped pads, a row and a cell in keep-outs, short chains and low utilization
expect_fail floorplan "python3 checks/floorplan_check.py --def $cases/check_floorplan_bad.def" \
    'g_buf\[1\].* R0, pins facing down.*FAULT' \
    'row ROW_across_buffers in the keep-out of' \
    'nand_ale +nand_cle +<- FAULT' \
    '1 inside a keep-out: FAULT' \
    'spread 200.00% .*FAULT' \
    'utilization 33.*FAULT'

# Floorplan: a signal layer above the limit in the flow settings
expect_fail floorplan_layers "python3 checks/floorplan_check.py --def $cases/check_floorplan_bad.def --config $cases/check_floorplan_bad_config.tcl --skip-scan" \
    'setting max_layer names TopMetal1, above Metal5' \
    'load.tcl:[0-9]+ names TopMetal1' \
    'scan chains: SKIPPED'

# Floorplan: chains not yet stitched
sed -e 's/( [^ ]* SCD )//g' "$cases/check_floorplan_bad.def" > "$out/unstitched.def"
expect_fail floorplan_unstitched "python3 checks/floorplan_check.py --def $out/unstitched.def" \
    'FAULT: the design has no stitched scan chains'

# Floorplan: no layout at all
expect_fail floorplan_missing "python3 checks/floorplan_check.py --def $out/no_such.def" \
    'is missing'

# Floorplan: SRAM clock pins moved off their mux or pad, in a copy of the placed and stitched layout
# The copy is made from the flow's own stage, so this case fails whenever that stage has not been built.
rm -f "$out/clock_bad.def"
python3 $cases/check_floorplan_clock_bad.py --def "${FLOW_DIR:-build/flow}/5_scan_stitch.def" --out "$out/clock_bad.def"
expect_fail floorplan_clocks "python3 checks/floorplan_check.py --def $out/clock_bad.def --before-legalization" \
    'g_buf\[0\]\.u_buf\.u_macro A_CLK on [^,]+, A_BIST_CLK on [^ ]+: FAULT' \
    'g_buf\[0\]\.u_buf\.u_macro A_CLK from u_pad_clk_core\.u_cell .*expected u_core\.g_buf\[0\]\.u_buf\.u_clk_a\.u_test\.u_mux: FAULT' \
    'g_hist\[3\]\.u_hist\.u_macro A_CLK, A_BIST_CLK from u_core\.g_buf\[3\]\.u_buf\.u_clk_a\.u_test\.u_mux .*expected u_pad_clk_core\.u_cell: FAULT' \
    '21 of 24 clock pins of 8 SRAMs reach their clock source: FAULT'

# Write group: every cell at its table place, then one cell moved by a site and one cell missing
write_group="python3 checks/floorplan_check.py --write-group flow/write_group.tsv --write-group-only --def"
expect_pass write_group "$write_group $cases/check_write_group.def" \
    'nand_dqs: 31 of 31 cells fixed at their places .*: ok' \
    'nand_io\[0\]: 1 of 1 cells fixed at their places .*: ok'
awk '$2 == "u_core.u_phy.u_write_line.u_select3" { $7 += 480 } { print }' \
    "$cases/check_write_group.def" > "$out/write_group_moved.def"
expect_fail write_group_moved "$write_group $out/write_group_moved.def" \
    'nand_dqs: 30 of 31 cells fixed at their places .*: FAULT' \
    'u_select3 is at \(([0-9.]+), 362\.880\) N, table place \([0-9.]+, 362\.880\) N'
grep -v 'u_core\.u_phy\.dqs_en_q' "$cases/check_write_group.def" > "$out/write_group_missing.def"
expect_fail write_group_missing "$write_group $out/write_group_missing.def" \
    'nand_dqs: 30 of 31 cells fixed at their places .*: FAULT' \
    'u_core\.u_phy\.dqs_en_q\$_DFF_PN0_ is not in the DEF'
expect_fail write_group_no_table "python3 checks/floorplan_check.py --write-group $out/no_such.tsv --write-group-only --def $cases/check_write_group.def" \
    'write group table .* is missing'

# Bonding order: two swapped pads
expect_fail bonding_order "python3 checks/bonding_order.py --def $cases/check_floorplan_bad.def" \
    'nand_ale +nand_cle +<- FAULT' \
    'nand_cle +nand_ale +<- FAULT'

# Bonding order of the square part: the good ring, then two swapped host data pads and a supply pad on the
# wrong edge
square=$cases/bonding_square
expect_pass bonding_square "python3 checks/bonding_order.py --part square --def $square/good.def" \
    'bond pads of the left edge in the order of their pads: ok'
expect_fail bonding_square_swapped "python3 checks/bonding_order.py --part square --def $square/swapped_pads.def" \
    '7 +[0-9.]+ +host_data\[2\] +host_data\[1\] .*<- FAULT: order' \
    '8 +[0-9.]+ +host_data\[1\] +host_data\[2\] .*<- FAULT: order'
expect_fail bonding_square_supply "python3 checks/bonding_order.py --part square --def $square/supply_edge.def" \
    'VDD u_vdd_left +VDD u_vdd_top_1 .*<- FAULT: u_vdd_left belongs on the left edge' \
    'VDD u_vdd_top_1 +VDD u_vdd_left .*<- FAULT: u_vdd_top_1 belongs on the top edge'

# Bonding order of the square part: a plan without its section, and one whose edge count is wrong
sed -e 's/^Pad ring of the square part$/Pad ring of the second part/' doc/plan.rst > "$out/plan_no_square.rst"
expect_fail bonding_square_no_section "python3 checks/bonding_order.py --part square --def $square/good.def --plan $out/plan_no_square.rst" \
    "has no section 'Pad ring of the square part'"
sed -E 's/^bottom( +)22( +)/bottom\123\2/' doc/plan.rst > "$out/plan_bad_count.rst"
expect_fail bonding_square_bad_table "python3 checks/bonding_order.py --part square --def $square/good.def --plan $out/plan_bad_count.rst" \
    'the bottom edge of .* lists 22 pads, its count says 23'

# Floorplan of the double-density part: one history bank off its table place and out of the history row
expect_fail floorplan_dd "PACKAGE=dd python3 checks/floorplan_check.py --def $cases/check_floorplan_dd.def --limits signoff/oatmeal_dd.limits.toml --skip-scan" \
    'g_hist\[1\]\.u_hist\.u_macro at \(1235\.52, 1519\.56\) R0, pins facing down; table \(1235\.52, 1519\.56\) R0, pins down: ok' \
    'g_hist\[2\]\.u_hist\.u_macro at \(2065\.44, 1481\.76\) R0, pins facing down; table \(2065\.44, 1519\.56\) R0, pins down: FAULT' \
    'channel right end 124\.8 um, at least 60: ok' \
    'history row top at 1856\.02 um, .*: FAULT'

# Bonding order of the double-density part: a bottom pad one micron off the first part's place, beside the
# two swapped pads
awk '$2 == "g_host_data\\[15\\].u_pad.u_cell" { $7 += 1000 } { print }' "$cases/check_floorplan_bad.def" > "$out/bonding_dd_moved.def"
expect_fail bonding_dd "python3 checks/bonding_order.py --part dd --def $out/bonding_dd_moved.def" \
    "FAULT: host_data\[15\] at x 3687\.000 um, the first part's place 3686\.000 um" \
    "first part's places: 40 of 43 bottom pads, die 4086\.000 um wide, .*: FAULT"

# SRAM slack: one buffer's read path under its target
expect_fail sram_slack "python3 checks/sram_slack.py --report func=$cases/check_sram_slack_bad.tsv --report bist=$cases/check_sram_slack_bad.tsv" \
    'g_buf\[2\].*B_DOUT .*0.310 ns.*<- FAULT'

# SRAM slack: a mode without its report
expect_fail sram_slack_missing "python3 checks/sram_slack.py --report func=$cases/check_sram_slack_bad.tsv --report bist=$out/no_such.tsv" \
    'bist: report .* is missing'

# Unknown outputs: two pads unknown after reset
expect_fail xprop "python3 checks/xprop.py --log $cases/check_xprop_bad.log" \
    'nand_ce_n\[1\] +plain +312 of 5000.*<- FAULT' \
    'host_data\[5\] +shared +5000 of 5000.*<- FAULT'

# Unknown outputs: the simulation of the chip with its reset never asserted
expect_fail xprop_no_reset "tools/xprop.sh $out/xprop_no_reset.sim.log +no_reset; python3 checks/xprop.py --log $out/xprop_no_reset.sim.log" \
    '\+no_reset' \
    'nand_wp_n .*<- FAULT'

# Unknown outputs: no log
expect_fail xprop_missing "python3 checks/xprop.py --log $out/no_such.log" \
    'is missing'

# Scan shift: a wrong bit, a chip enable that moves and a driven NAND bus
expect_fail scan_shift "python3 checks/scan_shift.py --log $cases/check_scan_shift_bad.log --lengths 6,6,6,7" \
    'chain 2: .*' \
    'first wrong bit at cycle 40' \
    'ce_n +held 11: 79 of 80 cycles.*FAULT' \
    'nand_io .*first driven at cycle 50: FAULT'

# Scan shift: no log
expect_fail scan_shift_missing "python3 checks/scan_shift.py --log $out/no_such.log --lengths 6,6,6,7" \
    'is missing'

# Strobe window: a slow-corner session in which no tap passes, and no fast-corner session
expect_fail strobe_window "python3 checks/strobe_window.py --session slow=$cases/check_strobe_window_bad.log --out $out/strobe_window" \
    'slow: no passing tap' \
    'fast: no session log given'

# Strobe window: a slow-corner session whose constraints time another tap than training sets
expect_fail strobe_window_tap "python3 checks/strobe_window.py --session slow=$cases/check_strobe_window_tap.log --out $out/strobe_window_tap" \
    'FAIL slow: sign-off times tap 2 where training sets tap 3'

# Hand-off views: a wrong copy of each view
views=$out/views_bad
rm -rf "$views"
mkdir -p "$views"
cp $cases/check_views_bad.v $views/oatmeal_chip.v
cp $cases/check_views_bad.lef $views/oatmeal_chip.lef
cp $cases/check_views_bad.lib $views/oatmeal_chip_func_slow.lib
for name in oatmeal_chip oatmeal_chip_slow oatmeal_chip_typical oatmeal_chip_fast; do
    cp $cases/check_views_bad.spef $views/$name.spef
done
cp constraints/func.sdc constraints/bist.sdc constraints/scan_shift.sdc $views/
python3 -c "
import klayout.db as db
layout = db.Layout()
top = layout.create_cell('oatmeal_chip')
top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 4086000, 1956060))
layout.write('$views/oatmeal_chip.gds')
"
expect_fail views "python3 checks/views_check.py --views $views --def $cases/check_floorplan_bad.def" \
    'outline 4086.000 x 1956.060 um, die 4086.000 x 1793.520 um: FAULT' \
    'FAULT: the LEF lacks ports of the netlist \(45\)' \
    'FAULT: the LEF makes ring_sdo an input, the netlist an output' \
    'FAULT: pin shapes on no bond pad: rst_n' \
    'to \(4086.000, 1956.060\) um, die .* to \(4086.000, 1793.520\): FAULT' \
    'states 1.2 V and 25.0 C, the corner 1.08 V and 125.0 C: FAULT' \
    'FAULT: the model makes nand_dqs an output, the netlist an inout' \
    'FAULT: the model has ports that the netlist lacks \(1\): host_data\[16\]' \
    'FAULT: no func model at the fast corner' \
    'FAULT: neither the name nor the header states a corner' \
    'falls from slow to fast: 0.4 > 0.4 > 0.4 pF: FAULT' \
    'FAULT: it still reads another file: source \[file join \[file dirname \[info script\]\] clocks.sdc\]' \
    'scan_shift.sdc: .* 0 files sourced: ok'

# Hand-off views: no views at all
expect_fail views_missing "python3 checks/views_check.py --views $out/no_such_views --def $cases/check_floorplan_bad.def" \
    'is missing'

# Wide TopMetal2 space: three pairs of lines and one slotted line closer than 5 um over more than 50 um
python3 $cases/wide_space_case.py --kind bad --out "$out/wide_space_bad.gds" > /dev/null
expect_fail wide_space "python3 checks/wide_space.py --gds $out/wide_space_bad.gds" \
    'TM2.bR at \(11.50, 50.00\) um: space 3.00 um over about 100.0 um.*FAULT' \
    'TM2.bR at \(212.45, 30.00\) um: space 4.90 um over about 60.0 um.*FAULT' \
    'TM2.bR at \(408.00, 25.50\) um: space 4.00 um over about 51.0 um.*FAULT' \
    'TM2.bR at \(611.50, 150.00\) um: space 3.00 um over about 100.0 um.*FAULT' \
    ' 4 markers of space'

# Wide TopMetal2 space: the same kinds of lines 5 um apart, over 50 um or less, or no wider than 5 um
python3 $cases/wide_space_case.py --kind good --out "$out/wide_space_good.gds" > /dev/null
expect_pass wide_space_good "python3 checks/wide_space.py --gds $out/wide_space_good.gds" \
    ' 0 markers of space'

# Wide TopMetal2 space: no layout at all
expect_fail wide_space_missing "python3 checks/wide_space.py --gds $out/no_such.gds" \
    'FAULT: .*no_such.gds is missing'

echo "selftest: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
