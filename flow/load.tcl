# Session setup for a layout stage

source flow/config.tcl
set_thread_count $threads

# Read the views and the previous stage
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
if {[info exists stage_input]} {
    read_db $build/$stage_input.odb
}

# Set the wire estimates and signal layers
proc set_layout_rules {} {
    global platform min_layer max_layer dont_use
    source $platform/setRC.tcl
    set_routing_layers -signal $min_layer-$max_layer
    set_dont_use $dont_use
}

# Pad the cells of the dense XOR logic
# The padding is a setting of the placers, not of the database, so each placing stage sets it.
proc pad_sparse_cells {} {
    global sparse_cells sparse_padding
    set sparse [get_cells -quiet $sparse_cells]
    puts "padding [llength $sparse] cells by $sparse_padding sites"
    if {[llength $sparse]} {
        set_placement_padding -instances $sparse -left $sparse_padding -right $sparse_padding
    }
}

# Save the stage as a database and a DEF
proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    puts "saved $build/$name.odb"
}

# Join a pin to a net, also on a cell that a stage set do-not-touch
# The write group's flip-flops are do-not-touch so that repair leaves them, but their scan pins are
# stitched and reordered like any other.
proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
}
