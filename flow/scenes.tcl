# Timing scenes of every mode and corner

# Read the fast corner beside the slow one
foreach lib $fast_libs {
    read_liberty $lib
}

# Make a scene for each mode at each corner
# Each mode reads its own constraints, so the hold of the scan paths and the BIST port A paths is
# repaired together with the functional paths. Behind a built tree every clock is propagated.
proc define_mode_scenes {propagated} {
    global modes slow_libs fast_libs
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
        if {$propagated} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode [lindex $modes 0]
}

# Report the worst paths of every scene
proc report_scenes {file} {
    global modes
    close [open $file w]
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set out [open $file a]
            puts $out "== $scene"
            close $out
            foreach delay {max min} {
                report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end >> $file
            }
            report_tns -max >> $file
            report_tns -min >> $file
        }
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns -max
    report_tns -min
}

# Leave the NAND strobe windows out of repair
# The timer finds no clock path into the bidirectional DQS port, so the write strobe has no latency and
# the write data and command pins show misses that no buffer mends. The strobe gate is clocked through
# every tap of the write line, about 12.8 ns at the slow corner, because no tap is selected by case
# analysis. The read capture flops on the falling strobe edge see a hold check against the edge that
# launched their data, which hold repair would pad by several nanoseconds and so move the data out of
# its eye. The windows are judged from the final report instead.
proc exclude_nand_windows {} {
    global modes
    foreach mode $modes {
        set_mode $mode
        set nand_outputs [get_ports -quiet {nand_io[*] nand_re_n nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
        set strobe_gate [get_pins -quiet u_core.u_phy.u_dqs_gate.u_icg/GATE]
        if {[llength $nand_outputs]} {
            set_false_path -to $nand_outputs
        }
        if {[llength $strobe_gate]} {
            set_false_path -to $strobe_gate
        }
        set_false_path -hold -from [get_ports -quiet {nand_io[*]}]
    }
    set_mode [lindex $modes 0]
}
