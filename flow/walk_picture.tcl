# Picture of the walk ECO's region

source flow/config.tcl
set stage 9_fill
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}

# Read the views and the stage's DEF
foreach lef $lefs {
    read_lef $lef
}
read_def $build/$stage.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Frame the new cells with a margin
set margin 15.0
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
set new_cells {}
foreach inst [$block getInsts] {
    if {![string match eco_walk_* [$inst getName]] || [[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
    set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
    set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
    set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
    lappend new_cells [$inst getName]
}
if {![llength $new_cells]} {
    error "walk_picture: $stage holds no eco_walk_ cells"
}
set area [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
puts "walk_picture: [llength $new_cells] new cells within [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Mark the new cells
# Fill cells, the supply nets and the routing are hidden, so the placed cells and the marks show. Marks
# are drawn only in the viewer's own mode, so this script runs with its window off screen.
foreach name $new_cells {
    gui::highlight_inst $name 0
}
set hidden {Layers/TopMetal2 Layers/TopVia2 Layers/TopMetal1 Layers/TopVia1 Nets/Power Nets/Ground
            {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -area $area {*}$options -width 1600 $build/walk_region.png
puts "walk_picture: drew $build/walk_region.png"
exit
