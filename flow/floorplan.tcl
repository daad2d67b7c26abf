# Floorplan and pad ring

source flow/load.tcl

# Read the netlist
read_verilog $build/synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a pad by its port, or a supply pad by its instance
proc pad_of {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
                return [[$iterm getInst] getName]
            }
        }
        error "no pad on port $name"
    }
    set inst [$block findInst $name.u_cell]
    if {$inst eq "NULL"} {
        error "no pad instance $name"
    }
    return [$inst getName]
}

proc is_supply {name} {
    return [string match u_*v* $name]
}

# Size the die
# The first part's bottom row sets the die width, with a filler on each side of every supply pair. A
# package with a pad table of its own fixes the core in whole sites and rows.
if {[info exists pad_ring]} {
    # Round the die up to whole microns, so that the pads and I/O fillers close the ring exactly
    set core_left [expr {$bond_offset + $pad_depth + $ring_margin}]
    set row_origin [expr {ceil($core_left / 3.78) * 3.78}]
    set die_width [expr {ceil(2 * $core_left + $core_sites * 0.48)}]
    set die_height [expr {ceil($core_left + $row_origin + $core_rows * 3.78)}]
    set core_width [expr {$die_width - 2 * $core_left}]
    set core_height [expr {$die_height - 2 * $core_left}]
} else {
    set bottom_gaps 0
    set previous ""
    foreach name $pads_bottom {
        if {[is_supply $name] || [is_supply $previous]} {
            incr bottom_gaps
        }
        set previous $name
    }
    set row_width [expr {[llength $pads_bottom] * $pad_width + $bottom_gaps * $supply_gap}]
    set die_width [expr {2 * ($bond_offset + $corner_size) + $row_width}]
    set core_left [expr {$bond_offset + $pad_depth + $ring_margin}]
    set core_width [expr {$die_width - 2 * $core_left}]
}

# Size the core height from utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_height 3.78
set site_width 0.48
set needed [expr {($macro_area + $cell_growth * $cell_area) / ($utilization * $core_width)}]
puts [format "floorplan: utilization %.2f would ask for a core %.1f um high" $utilization \
    [expr {ceil($needed / $row_height) * $row_height}]]
if {$core_height eq ""} {
    set core_height [expr {ceil($needed / $row_height) * $row_height}]
}
set die_height [expr {2 * $core_left + $core_height}]
puts [format "floorplan: cells %.0f um2 (x%.2f), macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
    $cell_area $cell_growth $macro_area $core_width $core_height $die_width $die_height]

# Make the die, core and rows
set core_right [expr {$core_left + floor($core_width / $site_width) * $site_width}]
set core_top [expr {$core_left + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_left $core_right $core_top]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]

# Make the tracks
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_layout_rules

# Connect the supplies by name
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground

# Make the pad rows
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $bond_offset

# Spread the side pads evenly, each in the middle of its slot
proc place_side {row names length} {
    global bond_offset corner_size pad_width
    set slot [expr {$length / [llength $names]}]
    set position [expr {$bond_offset + $corner_size + ($slot - $pad_width) / 2}]
    foreach name $names {
        place_pad -row $row -location $position [pad_of $name]
        set position [expr {$position + $slot}]
    }
}

if {[info exists pad_ring]} {
    # Spread every edge of the pad table, turning the top and left edges' counterclockwise order into
    # rising coordinates
    set width_length [expr {$die_width - 2 * ($bond_offset + $corner_size)}]
    set height_length [expr {$die_height - 2 * ($bond_offset + $corner_size)}]
    place_side IO_SOUTH [dict get $pad_ring bottom] $width_length
    place_side IO_EAST [dict get $pad_ring right] $height_length
    place_side IO_NORTH [lreverse [dict get $pad_ring top]] $width_length
    place_side IO_WEST [lreverse [dict get $pad_ring left]] $height_length
} else {
    # Place the bottom row in bonding order
    set x [expr {$bond_offset + $corner_size}]
    set previous ""
    foreach name $pads_bottom {
        if {[is_supply $name] || [is_supply $previous]} {
            set x [expr {$x + $supply_gap}]
        }
        place_pad -row IO_SOUTH -location $x [pad_of $name]
        set x [expr {$x + $pad_width}]
        set previous $name
    }

    set side_length [expr {$die_height - 2 * ($bond_offset + $corner_size)}]
    place_side IO_WEST $pads_left $side_length
    place_side IO_EAST $pads_right $side_length

    # Place the top supply pads at a third and two thirds of the width
    foreach names [list $pads_top_first $pads_top_second] share {0.333333 0.666667} {
        set x [expr {$die_width * $share - $pad_width - $supply_gap / 2}]
        foreach name $names {
            place_pad -row IO_NORTH -location $x [pad_of $name]
            set x [expr {$x + $pad_width + $supply_gap}]
        }
    }
}

# Close the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend pads [$inst getName]
    }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_size}]] $pads
remove_io_rows

# Put the signal port pins on the bond pads' Metal5
# The bond pad's pin spans Metal2 to TopMetal2, and a port pin left on TopMetal2 counts as a signal
# net above the top routing layer.
set port_layer [[ord::get_db_tech] findLayer Metal5]
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $boxes]} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $pin $port_layer {*}$box
        }
        $pin setPlacementStatus $status
        incr moved_pins
    }
}
puts "floorplan: $moved_pins port pins moved to Metal5"

# Collect the macros in instance order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

set buffers [macros_of $buffer_macro]
set buffer_master [[ord::get_db] findMaster $buffer_macro]
set buffer_width [expr {double([$buffer_master getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer_master getHeight]) / $dbu}]
set banks [macros_of $history_macro]
set bank_master [[ord::get_db] findMaster $history_macro]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

if {[info exists buffer_places]} {
    # Place the macros from the package's table, and take the channels between the macros of each
    # buffer row
    foreach names [list $buffers $banks] places [list $buffer_places $history_places] {
        foreach name $names {x y orientation} $places {
            place_macro -macro_name $name -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
                -orientation $orientation -exact
        }
    }
    set channel_boxes {}
    set rows [dict create]
    foreach {x y orientation} $buffer_places {
        dict lappend rows $y $x
    }
    dict for {y lefts} $rows {
        set lefts [lsort -real $lefts]
        foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
            lappend channel_boxes [list [expr {$core_x + $left + $buffer_width + $macro_keepout}] [expr {$core_y + $y}] \
                [expr {$core_x + $right - $macro_keepout}] [expr {$core_y + $y + $buffer_height}]]
        }
    }
    set buffer_y [expr {$core_y + [tcl::mathfunc::min {*}[dict keys $rows]]}]

    # Thin out the channels at the row's ends too in the first package, as the first part's branch does
    if {![info exists pad_ring]} {
        dict for {y lefts} $rows {
            set lefts [lsort -real $lefts]
            set bottom [expr {$core_y + $y}]
            set top [expr {$bottom + $buffer_height}]
            lappend channel_boxes [list [expr {$core_x + $macro_keepout}] $bottom \
                [expr {$core_x + [lindex $lefts 0] - $macro_keepout}] $top]
            lappend channel_boxes [list [expr {$core_x + [lindex $lefts end] + $buffer_width + $macro_keepout}] $bottom \
                [expr {$core_right - $macro_keepout}] $top]
        }
    }
    puts [format "floorplan: %d buffers and %d history banks from the package's table" [llength $buffers] \
        [llength $banks]]
} else {
    # Place the buffers above the I/O strip, pins up, with equal channels
    set buffer_gap [expr {($core_width - [llength $buffers] * $buffer_width) / ([llength $buffers] + 1)}]
    set buffer_y [snap [expr {$core_y + $io_strip}] $core_y $row_height]
    set channels {}
    set x [expr {$core_x + $buffer_gap}]
    foreach name $buffers {
        set left [snap $x $core_x $site_width]
        place_macro -macro_name $name -location [list $left $buffer_y] -orientation MX -exact
        lappend channels [list [expr {$left - $buffer_gap}] $left]
        set x [expr {$x + $buffer_width + $buffer_gap}]
    }
    lappend channels [list [expr {$left + $buffer_width}] $core_right]
    puts [format "floorplan: buffers at y %.2f, channels %.1f um" $buffer_y $buffer_gap]

    # Place the history banks against the top edge, pins down
    set bank_gap [expr {($core_width - [llength $banks] * $bank_width) / ([llength $banks] + 1)}]
    set bank_y [expr {$core_y + floor(($core_height - $bank_height) / $row_height) * $row_height}]
    set x [expr {$core_x + $bank_gap}]
    foreach name $banks {
        place_macro -macro_name $name -location [list [snap $x $core_x $site_width] $bank_y] -orientation R0 -exact
        set x [expr {$x + $bank_width + $bank_gap}]
    }
    puts [format "floorplan: history banks at y %.2f, gaps %.1f um" $bank_y $bank_gap]

    # Thin out the channels of the buffer row
    # Every wire between the I/O strip and the logic band passes these channels, and a full channel
    # would leave them no room at its mouths.
    set buffer_top [expr {$buffer_y + $buffer_height}]
    set channel_boxes {}
    foreach channel $channels {
        lassign $channel left right
        lappend channel_boxes [list [expr {$left + $macro_keepout}] $buffer_y [expr {$right - $macro_keepout}] $buffer_top]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Keep the NAND PHY in the I/O strip under the NAND pads
# Its launch and capture flops, strobe gates and delay lines then sit next to their pads, and the
# delay lines stay short and together.
set phy_right [[[$block findInst [pad_of $phy_last_pad]] getBBox] xMax]
set phy_region [odb::dbRegion_create $block phy]
$phy_region setRegionType INCLUSIVE
odb::dbBox_create $phy_region [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {min($phy_right, round($core_right * $dbu))}] [expr {round(($buffer_y - $macro_keepout) * $dbu)}]
set phy_group [odb::dbGroup_create $phy_region phy]
set phy_count 0
foreach inst [$block getInsts] {
    if {[string match $phy_cells [$inst getName]]} {
        $phy_group addInst $inst
        incr phy_count
    }
}
puts "floorplan: $phy_count NAND PHY cells in the I/O strip"

# Keep cells off the macro edges
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# Thin out the channels between buffers
foreach box $channel_boxes {
    create_blockage -region $box -max_density $channel_density
}

global_connect
save_stage 1_floorplan
