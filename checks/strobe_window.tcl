# Write strobe taps on a routed layout

source flow/config.tcl
set_thread_count $threads
set corner $::env(STROBE_CORNER)
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(STROBE_DB)

# Constrain the functional mode at this corner, as sign-off does
set ::SIGNOFF_ROLE $corner
set ::SIGNOFF_MODE func
source constraints/func.sdc
puts "sign-off tap $write_tap"
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics after the loads
# The timer keeps the reduced model of a net once it has timed it, so the SPEF comes after the SDC's loads.
read_spef $::env(STROBE_SPEF)

proc worst {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    return [lindex $paths 0]
}

proc ns {seconds} {
    format %.3f [expr {$seconds * 1e9}]
}

# Step the write line through its taps
set gate [get_pins u_core.u_phy.u_dqs_gate.u_icg/GATE]
for {set tap 0} {$tap < 16} {incr tap} {
    foreach bit {0 1 2 3} {
        set_case_analysis [expr {($tap >> $bit) & 1}] [get_pins u_core.u_phy.u_write_line.u_select$bit/S]
    }
    set setup [worst max -path_group nand_dqs_wr]
    set hold [worst min -path_group nand_dqs_wr]
    set enable_setup [worst max -to $gate]
    set enable_hold [worst min -to $gate]
    if {"" in [list $setup $hold $enable_setup $enable_hold]} {
        puts "tap $tap: a check has no path"
        continue
    }
    puts [format "tap %d setup %s hold %s enable_setup %s enable_hold %s strobe %s" $tap \
        [ns [$setup slack]] [ns [$hold slack]] [ns [$enable_setup slack]] [ns [$enable_hold slack]] \
        [ns [$hold target_clk_delay]]]
}
puts "strobe taps done"
