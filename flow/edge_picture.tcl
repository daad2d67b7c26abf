# Picture of the edge ECO's region

source flow/config.tcl

# Draw inside a proc, because the viewer stays open on an error and the build would wait on it
proc draw {} {
    global build lefs
    # Read the views and the ECO's DEF
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $build/9_fill.def
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Read the used spares and the new nets from the change list
    set spares {}
    set nets {}
    set in [open $build/edge_changes.txt]
    while {[gets $in line] >= 0} {
        set line [split [string trim $line]]
        switch [lindex $line 0] {
            bound {lappend spares [lindex $line 2]}
            rerouted {
                if {[string match eco_edge_* [lindex $line 1]]} {
                    lappend nets [lindex $line 1]
                }
            }
        }
    }
    close $in
    if {![llength $spares]} {
        error "edge_picture: $build/edge_changes.txt names no used spare"
    }

    # Frame the changed region that the ECO stage wrote, with a margin
    set margin 20.0
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    set in [open $build/edge_region.txt]
    while {[gets $in line] >= 0} {
        lassign $line left bottom right top
        set x1 [expr {min($x1, $left)}]
        set y1 [expr {min($y1, $bottom)}]
        set x2 [expr {max($x2, $right)}]
        set y2 [expr {max($y2, $top)}]
    }
    close $in
    set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    puts "edge_picture: [llength $spares] used spares and [llength $nets] new nets within\
        [format {%.1f %.1f %.1f %.1f} {*}$area] um"

    # Mark the used spares and the new nets
    # Fill cells, the top metals and every net's wires are hidden, so the marked spares and new wires show
    # over the placed cells.
    foreach name $spares {
        gui::highlight_inst $name 0
    }
    foreach name $nets {
        gui::highlight_net $name 1
    }
    set hidden {Layers/TopMetal2 Layers/TopVia2 Layers/TopMetal1 Layers/TopVia1 Nets/Power Nets/Ground
                Nets/Signal Nets/Clock {Instances/Physical/Fill cell}}
    set options {}
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    save_image -area $area {*}$options -width 1600 $build/edge_region.png
    puts "edge_picture: drew $build/edge_region.png"
}

if {[catch draw message]} {
    puts "edge_picture: $message"
    exit 1
}
exit
