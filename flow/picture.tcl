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
save_image {*}$area -width $width $build/$name.png
puts "drew $build/$name.png"
