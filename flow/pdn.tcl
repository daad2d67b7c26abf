# Power grid

set stage_input 2_scan_swap
source flow/load.tcl
set_layout_rules

# Connect every supply pin by name
global_connect

# Core domain
set_voltage_domain -name Core -power VDD -ground VSS

# Core ring, rails and straps
# The ring sits in the 40 um margin between the pads and the core.
define_pdn_grid -name core_grid -voltage_domains Core
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins run upright on Metal4. Metal5 straps cross them and reach the TopMetal1
# straps above, and the space between the straps stays free for signals.
define_pdn_grid -name sram_grid -macro -cells [list $buffer_macro $history_macro] -voltage_domains Core \
    -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Join each core supply pad to the ring directly
# The ring's pad option joins the pad rails on the east and west sides only, so the top pads would feed
# the core around the pad ring. A supply pad gets a TopMetal2 stub to the outer supply ring and a ground
# pad a stub to the inner ground ring, each laid clear of the other net's wires.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set stub [expr {round($pad_stub_width * $dbu)}]
set clear [expr {round($pad_stub_spacing * $dbu)}]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set top_via ""
foreach via [$block getVias] {
    if {[$via getBottomLayer] eq $top1 && [$via getTopLayer] eq $top2} {
        lassign [list [[$via getBBox] getDX] [[$via getBBox] getDY]] dx dy
        if {$dx == $stub && $dy == $stub} {
            set top_via $via
        }
    }
}
if {$top_via eq ""} {
    error "no TopMetal1 to TopMetal2 via of [format %.1f $pad_stub_width] um square in the block"
}

# Find the boxes of a net's special wires on a layer
proc net_boxes {net layer} {
    set boxes {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $layer} {
                lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    return $boxes
}

# Find the ring wire of a net on one side of the core
proc ring_box {net side} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
                continue
            }
            set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            set horizontal [expr {[$sbox getDX] > [$sbox getDY]}]
            set core [[ord::get_db_block] getCoreArea]
            switch $side {
                north { if {$horizontal && [$sbox yMin] > [$core yMax]} { return $box } }
                south { if {$horizontal && [$sbox yMax] < [$core yMin]} { return $box } }
                east { if {!$horizontal && [$sbox xMin] > [$core xMax]} { return $box } }
                west { if {!$horizontal && [$sbox xMax] < [$core xMin]} { return $box } }
            }
        }
    }
    error "no $net ring on the $side side"
}

# Find a pad's rail of its own net on a layer, nearest the core
proc pad_rail {inst pin layer} {
    set core [[ord::get_db_block] getCoreArea]
    set best {}
    set distance {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $layer} {
                continue
            }
            set rect [odb::Rect]
            $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            [$inst getTransform] apply $rect
            set gap [expr {abs([$rect xCenter] - [$core xCenter]) + abs([$rect yCenter] - [$core yCenter])}]
            if {$distance eq "" || $gap < $distance} {
                set distance $gap
                set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
    }
    return $best
}

# Find the start of a free span along a pad's rail, away from another net's wires in a corridor
proc free_start {low high corridor_low corridor_high boxes vertical width clear} {
    for {set start $low} {$start + $width <= $high} {incr start 100} {
        set end [expr {$start + $width}]
        set free 1
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$vertical} {
                set across [expr {$x1 < $end + $clear && $x2 > $start - $clear}]
                set along [expr {$y1 < $corridor_high && $y2 > $corridor_low}]
            } else {
                set across [expr {$y1 < $end + $clear && $y2 > $start - $clear}]
                set along [expr {$x1 < $corridor_high && $x2 > $corridor_low}]
            }
            if {$across && $along} {
                set free 0
                break
            }
        }
        if {$free} {
            return $start
        }
    }
    error "no free span for a pad stub between $low and $high"
}

set stubs 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch $master {
        sg13g2_IOPadVdd { set net VDD; set other VSS; set pin vdd }
        sg13g2_IOPadVss { set net VSS; set other VDD; set pin vss }
        default { continue }
    }
    set box [$inst getBBox]
    if {[$box yMin] > [$core yMax]} {
        set side north
    } elseif {[$box yMax] < [$core yMin]} {
        set side south
    } elseif {[$box xMax] < [$core xMin]} {
        set side west
    } else {
        set side east
    }
    set vertical [expr {$side in {north south}}]
    set swire [odb::dbSWire_create [$block findNet $net] ROUTED]

    # Choose the layer and the ends of the stub
    set ring [ring_box $net $side]
    if {$net eq "VDD"} {
        set layer $top2
        set rail [pad_rail $inst $pin $top2]
    } elseif {$vertical} {
        set layer $top1
        set rail [pad_rail $inst $pin $top1]
    } else {
        set layer $top2
        set rail [pad_rail $inst $pin $top1]
    }
    lassign $ring rx1 ry1 rx2 ry2
    lassign $rail px1 py1 px2 py2
    if {$vertical} {
        set low [expr {min($ry1, $py1)}]
        set high [expr {max($ry2, $py2)}]
        set start [free_start [expr {$px1 + $clear}] [expr {$px2 - $clear}] $low $high \
            [net_boxes $other $layer] 1 $stub $clear]
        odb::dbSBox_create $swire $layer $start $low [expr {$start + $stub}] $high STRIPE
        set middle [expr {$start + $stub / 2}]
        set ring_via [list $middle [expr {($ry1 + $ry2) / 2}]]
        set rail_via [list $middle [expr {($py1 + $py2) / 2}]]
    } else {
        set low [expr {min($rx1, $px1)}]
        set high [expr {max($rx2, $px2)}]
        set start [free_start [expr {$py1 + $clear}] [expr {$py2 - $clear}] $low $high \
            [net_boxes $other $layer] 0 $stub $clear]
        odb::dbSBox_create $swire $layer $low $start $high [expr {$start + $stub}] STRIPE
        set middle [expr {$start + $stub / 2}]
        set ring_via [list [expr {($rx1 + $rx2) / 2}] $middle]
        set rail_via [list [expr {($px1 + $px2) / 2}] $middle]
    }

    # Add the vias where the stub changes layer
    set ring_layer [expr {$vertical ? $top2 : $top1}]
    if {$layer ne $ring_layer} {
        odb::dbSBox_create $swire $top_via {*}$ring_via STRIPE
    }
    if {$net eq "VSS" && !$vertical} {
        odb::dbSBox_create $swire $top_via {*}$rail_via STRIPE
    }
    incr stubs
}
puts "pdn: $stubs pad stubs"

# Check each core supply
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
