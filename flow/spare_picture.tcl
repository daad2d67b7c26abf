# Picture of the spare islands

source flow/config.tcl
set stage final
if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
}

# Read the views and the stage's DEF
foreach lef $lefs {
    read_lef $lef
}
read_def $build/$stage.def
set block [ord::get_db_block]

# Mark every spare and tie cell
# Marks are drawn only in the viewer's own mode, so this script runs with its window off screen.
set spares 0
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        gui::highlight_inst [$inst getName] 0
        incr spares
    }
}
if {!$spares} {
    error "spare_picture: $stage holds no $spare_prefix cells"
}
puts "spare_picture: $spares spare cells marked"

# Hide the grid, the wires and the fill cells, so the macros, the logic and the marks show
set hidden {Layers/TopMetal2 Layers/TopVia2 Layers/TopMetal1 Layers/TopVia1 Nets/Power Nets/Ground
            {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Instances/Physical/Fill cell}}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
file delete -force $build/spare_islands.png
save_image -area $area {*}$options -width 2400 $build/spare_islands.png
if {![file exists $build/spare_islands.png]} {
    error "spare_picture: no picture written"
}
puts "spare_picture: drew $build/spare_islands.png"
exit
