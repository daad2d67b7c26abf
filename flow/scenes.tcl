# Timing scenes of every mode and corner

# Read the fast corner beside the slow one
foreach lib $fast_libs {
    read_liberty $lib
}

# Make a scene for each mode at each corner
# Each mode reads its own constraints, so the hold of the scan paths and the BIST port A paths is
# repaired together with the functional paths. Behind a built tree every clock is propagated. On a
# routed layout each corner can take its own extracted wires, named as read_spef -name named them.
proc define_mode_scenes {propagated {spefs {}}} {
    global modes slow_libs fast_libs
    foreach mode $modes {
        read_sdc -mode $mode constraints/$mode.sdc
        foreach corner {slow fast} {
            set parasitics {}
            if {[dict exists $spefs $corner]} {
                set parasitics [list -spef [dict get $spefs $corner]]
            }
            define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] {*}$parasitics
        }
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

# Leave the NAND write data and the read capture out of repair
# One mode's constraints serve both of its corners, so the flow times the reset write tap 8, where the slow
# corner's write hold misses by several nanoseconds and a trained part runs at another tap. No buffer
# should mend that, so the write data pins are judged from the final report. The read capture flops on the
# falling strobe edge see a hold check against the edge that launched their data, which hold repair would
# pad out of the eye.
proc exclude_nand_windows {} {
    global modes
    foreach mode $modes {
        set_mode $mode
        set nand_data [get_ports -quiet {nand_io[*]}]
        set read_capture [get_cells -quiet u_core.u_phy.rx_mem*]
        if {[llength $nand_data]} {
            set_false_path -to $nand_data
        }
        if {[llength $nand_data] && [llength $read_capture]} {
            set_false_path -hold -from $nand_data -to $read_capture
        }
    }
    set_mode [lindex $modes 0]
}
