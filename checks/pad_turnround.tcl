# Pad delays of the SDR turn-round, at one corner
# Writes the delays that move the edges of nand "Bus timing" between the PHY's output flops and the pads:
# the launch of RE_n's rise, DQ's enable and WE_n's fall from clk_nand's falling edge, and a chip reset's
# asynchronous path from rst_n to CE_n and RE_n against its release at the NAND reset synchronizer.
# Every delay is the worst path of its kind; a kind with no path is written as "none", which the caller
# counts as a fault.

set corner $::env(TURN_CORNER)
set layout $::env(TURN_DEF)
set spef $::env(TURN_SPEF)
set report $::env(TURN_REPORT)

source flow/config.tcl
foreach lef $lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $layout
read_sdc constraints/func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# Time WE_n as the SDR data output that it is
# In SDR the strobe mux passes we_n_q, and the port is a forwarded clock only in NV-DDR.
delete_generated_clock [get_clocks nand_ck]
set_case_analysis 0 [get_pins u_core.u_phy.u_we_mux.u_mux/S]

# Follow the reset through the flops' clear arcs, and keep its release path, which has no hold check
set sta_preset_clear_arcs_enabled 1
unset_path_exceptions -hold -from [get_ports rst_n]

set out [open $report w]
puts $out "corner\t$corner"
puts $out "design\t$layout"
puts $out "parasitics\t$spef"
set period [get_property [get_clocks clk_nand] period]
puts $out "clk_nand_period\t$period"

# Arrival of the worst path, less its launching clock edge
proc worst {name edge args} {
    global out
    set ends [find_timing_paths {*}$args -unconstrained -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts $out "$name\tnone"
        return
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set value [expr {[get_property $last arrival] - $edge}]
    puts $out [format "%s\t%.4f\t%s\t%s" $name $value [get_full_name [get_property $first pin]] \
        [get_full_name [get_property $last pin]]]
}

# Delays from clk_nand's falling edge at its port to the pads
set fall [expr {$period / 2.0}]
worst re_rise_max $fall -from [get_cells u_core.u_phy.re_n_q*] -rise_to [get_ports nand_re_n] -path_delay max
worst dq_enable_min $fall -from [get_cells u_core.u_phy.dq_oe_q*] -to [get_ports {nand_io[*]}] -path_delay min
worst we_fall_min $fall -from [get_cells u_core.u_phy.we_n_q*] -fall_to [get_ports nand_we_n] -path_delay min

# A chip reset's assertion, from rst_n's fall to CE_n and RE_n rising
worst reset_assert_max 0.0 -fall_from [get_ports rst_n] -rise_to [get_ports {nand_ce_n[*] nand_re_n}] -path_delay max

# Its release, from rst_n's rise to the NAND reset synchronizer's first flop
set stage [get_cells {u_core.u_clkrst.u_rst_nand.stage*}]
worst release_min 0.0 -rise_from [get_ports rst_n] -to [get_pins -of_objects $stage -filter "lib_pin_name == RESET_B"] \
    -path_delay min

# Latest clock arrival at that flop, read from the arrival report, which gives min:max per edge
sta::redirect_string_begin
report_arrival [get_pins -of_objects $stage -filter "lib_pin_name == CLK"]
set text [sta::redirect_string_end]
if {[regexp {\(clk_nand \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    puts $out "sync_latency_max\t$late\tclk_nand\t[get_full_name $stage]/CLK"
} else {
    puts $out "sync_latency_max\tnone"
    puts $out "unparsed\t[string map {"\n" " | "} $text]"
}
close $out
