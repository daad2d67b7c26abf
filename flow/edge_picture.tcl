# Picture of the edge ECO's region

source flow/config.tcl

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

# Frame the used spares and the new wires with a margin
set margin 20.0
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
set boxes [lmap name $spares {[$block findInst $name] getBBox}]
foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend boxes [[$net getWire] getBBox]
    }
}
foreach box $boxes {
    set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
    set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
    set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
    set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
}
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "edge_picture: [llength $spares] used spares and [llength $nets] new nets within\
    [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Mark the used spares and the new nets
# Fill cells, the supply nets and the top metals are hidden, so the marks show over the placed cells.
foreach name $spares {
    gui::highlight_inst $name 0
}
foreach name $nets {
    gui::highlight_net $name 1
}
set hidden {Layers/TopMetal2 Layers/TopVia2 Layers/TopMetal1 Layers/TopVia1 Nets/Power Nets/Ground
            {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area $area {*}$options -width 1600 $build/edge_region.png
puts "edge_picture: drew $build/edge_region.png"
exit
