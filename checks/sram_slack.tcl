# Setup slack at the SRAM pins of one mode

set mode $::env(SRAM_MODE)
set layout $::env(SRAM_DEF)
set spef $::env(SRAM_SPEF)
set report $::env(SRAM_REPORT)

# Read the views at the slow corner and the layout
source flow/config.tcl
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $layout
set out [open $report w]
puts $out "design\t$layout"
puts $out "mode\t$mode"
puts $out "libraries\t[join [lmap lib $slow_libs {file tail $lib}] { }]"

# Read the constraints and parasitics
# A routed layout has a clock tree, so its clocks are propagated; before that they stay ideal.
read_sdc constraints/$mode.sdc
if {$spef ne ""} {
    read_spef $spef
    set_propagated_clock [all_clocks]
    puts $out "parasitics\tspef $spef"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts $out "parasitics\testimated from placement"
}

# Find what drives a pin that has no path
proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return "open"
    }
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_property [get_cells -of_objects $other] ref_name]
    }
    return "none"
}

proc load_count {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

# Report the worst path to each input pin and through each output pin
set count 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set instance [get_full_name $macro]
    puts $out "macro\t$instance\t[get_property $macro ref_name]"
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {![string match {[AB]_*} $name]} {
            continue
        }
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
        }
        if {[llength $ends]} {
            set end [lindex $ends 0]
            set other [expr {$direction eq "input" ? [get_property $end startpoint] : [get_property $end endpoint]}]
            set slack [format %.4f [get_property $end slack]]
            puts $out "pin\t$instance\t$name\t$direction\t$slack\t[get_full_name $other]"
        } elseif {$direction eq "input"} {
            puts $out "pin\t$instance\t$name\t$direction\tnone\tdriven by [driver_of $pin]"
        } else {
            puts $out "pin\t$instance\t$name\t$direction\tnone\t[load_count $pin] loads"
        }
        incr count
    }
}
puts $out "end\t$count pins"
close $out
puts "sram slack: $mode, $count pins in $report"
