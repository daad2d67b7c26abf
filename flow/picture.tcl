# Picture of a saved stage

source flow/config.tcl
set stage $::env(STAGE)

# Read the views and the stage's DEF
foreach lef $lefs {
    read_lef $lef
}
read_def $build/$stage.def

# Draw the die, or the area that AREA gives in um
set name $stage
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
    set name $stage.[join $::env(AREA) _]
}
set width 2400
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}

# Leave the power grid, the wires and the fill cells out of the final picture
# The TopMetal straps, the Metal1 rails and the routing cover the whole core, and fill cells take every
# free site, so neither the macros nor the placement density and the NAND PHY strip would show.
# HIDE gives other display controls to turn off.
set hidden {}
if {$stage eq "final"} {
    set hidden {Layers/TopMetal2 Layers/TopVia2 Layers/TopMetal1 Layers/TopVia1 Nets/Power Nets/Ground
                {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Instances/Physical/Fill cell}}
}
if {[info exists ::env(HIDE)]} {
    set hidden $::env(HIDE)
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image {*}$area {*}$options -width $width $build/$name.png
puts "drew $build/$name.png"
