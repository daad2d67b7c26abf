# Hand-off views

source flow/config.tcl
set_thread_count $threads
set view $::env(VIEW)
set flow_dir $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
file mkdir $views

# Flatten a mode's constraints into one file
# The mode files source the clock and pad files beside them, which an integrator reading the views
# doesn't have, so each is copied in where it is sourced.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    set in [open constraints/$mode.sdc]
    set lines [split [string trimright [read $in]] \n]
    close $in
    set out [open $views/$mode.sdc w]
    foreach line $lines {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            set part [open constraints/$name]
            puts $out [string trimright [read $part]]
            close $part
        } elseif {[regexp {^\s*source\s} $line]} {
            error "constraints/$mode.sdc sources a file in a way that can't be flattened: $line"
        } else {
            puts $out $line
        }
    }
    close $out
    puts "views: wrote $views/$mode.sdc"
    exit
}

# Read the layout
foreach lef $lefs {
    read_lef $lef
}
if {$view eq "lef"} {
    read_db $flow_dir/final.odb
    write_abstract_lef $views/$top.lef
    puts "views: wrote $views/$top.lef"
    exit
}
set corner $::env(CORNER)
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# Extract the routed wires at the corner's RC
if {$view eq "spef"} {
    source flow/parasitics.tcl
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $views/$top.nominal.spef
    write_corner_spef $views/$top.nominal.spef $views/${top}_$corner.spef $corner
    file delete $views/$top.nominal.spef

    # Read it back to see that the timer takes it
    read_spef $views/${top}_$corner.spef
    puts "views: wrote $views/${top}_$corner.spef"
    exit
}

# Time the mode on the corner's wires
# The constraints select the write strobe tap of the corner from the role variable, as sign-off sets it.
set mode $::env(MODE)
set ::SIGNOFF_ROLE $corner
read_sdc $views/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $views/${top}_$corner.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model
# The constraints set no driving cell, so the model's arcs start at the pins themselves.
write_timing_model -library_name ${top}_${mode}_$corner $views/${top}_${mode}_$corner.lib
puts "views: wrote $views/${top}_${mode}_$corner.lib"
