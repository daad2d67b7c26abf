# Spare cell islands

set stage_input 3_pdn
if {[info exists ::env(SPARE_START)]} {
    set stage_input $::env(SPARE_START)
}
source flow/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# Lay out one island
# Cells go widest first into the shortest of the rows, and the tie cells last, so every island has the
# same shape.
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}
set cells {}
set low_inputs 0
set high_inputs 0
foreach {name count} $spare_mix {
    set master [$db findMaster $name]
    foreach pin [input_pins $master] {
        if {"$name/$pin" in $spare_tie_high} {
            incr high_inputs $count
        } else {
            incr low_inputs $count
        }
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $master [string map {sg13g2_ ""} $name]_$index]
    }
}
set cells [lsort -command {apply {{a b} {
    expr {[[lindex $b 0] getWidth] - [[lindex $a 0] getWidth]}
}}} $cells]
for {set index 0} {$index < ($low_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend cells [list $tie_low tielo_$index]
}
for {set index 0} {$index < ($high_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout} {incr index} {
    lappend cells [list $tie_high tiehi_$index]
}
set row_length [lrepeat $spare_rows 0]
set template {}
foreach cell $cells {
    set row 0
    for {set index 1} {$index < $spare_rows} {incr index} {
        if {[lindex $row_length $index] < [lindex $row_length $row]} {
            set row $index
        }
    }
    lappend template [list {*}$cell $row [lindex $row_length $row]]
    lset row_length $row [expr {[lindex $row_length $row] + [[lindex $cell 0] getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$row_length]
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]
set island_height [expr {$spare_rows * $row_height}]
puts [format "spare: island of %d cells, %.2f x %.2f um, %d inputs tied low and %d high" [llength $template] \
    [expr {double($island_width) / $dbu}] [expr {double($island_height) / $dbu}] $low_inputs $high_inputs]

# Find the places where every row of an island runs
# The floorplan cut the rows around the macros and their keep-outs, so these places are free of both.
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slots {}
dict for {y spans} $rows_at {
    set orients [list [lindex $spans 0 2]]
    for {set row 1} {$row < $spare_rows} {incr row} {
        set above [expr {$y + $row * $row_height}]
        if {![dict exists $rows_at $above]} {
            set spans {}
            break
        }
        set joined {}
        foreach span $spans {
            foreach other [dict get $rows_at $above] {
                set low [expr {max([lindex $span 0], [lindex $other 0])}]
                set high [expr {min([lindex $span 1], [lindex $other 1])}]
                if {$high - $low >= $island_width} {
                    lappend joined [list $low $high [lindex $span 2]]
                }
            }
        }
        set spans $joined
        lappend orients [lindex [dict get $rows_at $above] 0 2]
    }
    foreach span $spans {
        lappend slots [list $y [lindex $span 0] [lindex $span 1] $orients]
    }
}

# Cut a box out of the island places
proc cut_slots {box} {
    global slots island_width island_height
    set kept {}
    foreach slot $slots {
        lassign $slot y low high orients
        if {$y >= [$box yMax] || $y + $island_height <= [$box yMin]} {
            lappend kept $slot
            continue
        }
        foreach {left right} [list $low [expr {min($high, [$box xMin])}] [expr {max($low, [$box xMax])}] $high] {
            if {$right - $left >= $island_width} {
                lappend kept [list $y $left $right $orients]
            }
        }
    }
    set slots $kept
}

# Keep the islands out of the placement blockages
# The buffer row's channels carry partial blockages, and the placement check takes a fixed cell under
# any blockage for a fault.
foreach blockage [$block getBlockages] {
    cut_slots [$blockage getBBox]
}

# Keep the islands off cells that an earlier stage fixed
set fixed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM"} {
        cut_slots [$inst getBBox]
        incr fixed
    }
}
if {$fixed} {
    puts "spare: $fixed fixed cells kept clear"
}
puts "spare: [llength $slots] places of [llength [dict keys $rows_at]] rows hold an island"

# Pick the place nearest a point that overlaps no island yet placed
set islands {}
proc nearest_place {px py} {
    global slots islands island_width island_height site_width
    set candidates {}
    foreach slot $slots {
        lassign $slot y low high orients
        set x [expr {min(max($px - $island_width / 2, $low), $high - $island_width)}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set distance [expr {abs($x + $island_width / 2 - $px) + abs($y + $island_height / 2 - $py)}]
        lappend candidates [list $distance $x $y $orients]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y orients
        set free 1
        foreach island $islands {
            lassign $island ix iy
            if {abs($ix - $x) < $island_width + 4 * $site_width && abs($iy - $y) < $island_height} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $x $y $orients]
        }
    }
    error "spare: no free place for an island near $px $py"
}

proc centre_of {place} {
    global island_width island_height
    lassign $place x y
    return [list [expr {$x + $island_width / 2}] [expr {$y + $island_height / 2}]]
}

# Keep an island unless it lands within the gap of one already placed
proc add_island {px py gap kind} {
    global islands dbu
    set place [nearest_place $px $py]
    lassign [centre_of $place] cx cy
    foreach island $islands {
        lassign [centre_of $island] ox oy
        if {abs($ox - $cx) + abs($oy - $cy) < $gap * $dbu} {
            return 0
        }
    }
    lappend islands [list {*}$place $kind]
    return 1
}

# Lay the diamond lattice over the core
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {([$core xMax] - [$core xMin]) / $pitch + 1}]
set lines [expr {([$core yMax] - [$core yMin]) / $pitch + 1}]
for {set j 0} {$j <= $lines} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
        if {($i + $j) % 2 == 0} {
            set px [expr {min([$core xMin] + $i * $pitch, [$core xMax])}]
            set py [expr {min([$core yMin] + $j * $pitch, [$core yMax])}]
            add_island $px $py $spare_min_gap lattice
        }
    }
}
set lattice [llength $islands]

# Complete the lattice to a square one around the walk's registers
lassign $spare_tracker_point tx ty
set tx [expr {round($tx * $dbu)}]
set ty [expr {round($ty * $dbu)}]
for {set j 0} {$j <= $lines} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
        set px [expr {min([$core xMin] + $i * $pitch, [$core xMax])}]
        set py [expr {min([$core yMin] + $j * $pitch, [$core yMax])}]
        if {($i + $j) % 2 == 1 && abs($px - $tx) + abs($py - $ty) <= $spare_tracker_zone * $dbu} {
            add_island $px $py $spare_tracker_gap tracker
        }
    }
}
set tracker [expr {[llength $islands] - $lattice}]
puts "spare: $lattice lattice islands, $tracker more around the walk's registers, [expr {[clock seconds] - $start}] s"

# Sample the rows and fill in where an island is farther than the aim
# Each sample keeps its distance to the nearest island, so a new island updates them in one pass.
set step [expr {round($spare_sample * $dbu)}]
set samples {}
dict for {y spans} $rows_at {
    foreach span $spans {
        for {set x [expr {[lindex $span 0] + $step / 2}]} {$x < [lindex $span 1]} {incr x $step} {
            lappend samples $x [expr {$y + $row_height / 2}]
        }
    }
}
set nearest [lrepeat [expr {[llength $samples] / 2}] 1e12]
proc cover {island} {
    global samples nearest
    lassign [centre_of $island] cx cy
    set index 0
    foreach {x y} $samples {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < [lindex $nearest $index]} {
            lset nearest $index $distance
        }
        incr index
    }
}
foreach island $islands {
    cover $island
}
set reach [expr {$spare_reach * $dbu}]
set filled 0
while {1} {
    set worst 0
    set where 0
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set where $index
        }
        incr index
    }
    if {$worst <= $reach} {
        break
    }
    if {$filled >= 100} {
        error "spare: a row sample stays [expr {$worst / $dbu}] um from every island"
    }
    set px [lindex $samples [expr {2 * $where}]]
    set py [lindex $samples [expr {2 * $where + 1}]]
    add_island $px $py 0 fill
    cover [lindex $islands end]
    incr filled
}
puts [format "spare: %d islands filled in, every row sample within %.1f um of an island, %d s" $filled \
    [expr {double($worst) / $dbu}] [expr {[clock seconds] - $start}]]

# Place each island's cells and tie their inputs
# The cells and tie nets are fixed and marked dont_touch, so no later stage moves, resizes, buffers
# or removes them.
set number 0
set area 0
foreach island $islands {
    lassign $island x y orients kind
    set ties {}
    set members {}
    set tie_cells {}
    foreach cell $template {
        lassign $cell master name row offset
        set inst [odb::dbInst_create $block $master ${spare_prefix}${number}_$name]
        $inst setOrient [lindex $orients $row]
        $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
        $inst setPlacementStatus FIRM
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        if {$master eq $tie_low || $master eq $tie_high} {
            set output [expr {$master eq $tie_low ? "L_LO" : "L_HI"}]
            set net [odb::dbNet_create $block ${spare_prefix}${number}_$name]
            [$inst findITerm $output] connect $net
            dict lappend ties [$master getName] $net
            lappend tie_cells $inst
        } else {
            lappend members $inst
        }
    }
    set loads [dict create sg13g2_tielo 0 sg13g2_tiehi 0]
    foreach inst $members {
        set master [[$inst getMaster] getName]
        foreach pin [input_pins [$inst getMaster]] {
            set kind [expr {"$master/$pin" in $spare_tie_high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set load [dict get $loads $kind]
            [$inst findITerm $pin] connect [lindex [dict get $ties $kind] [expr {$load / $spare_tie_fanout}]]
            dict set loads $kind [expr {$load + 1}]
        }
    }
    foreach inst [concat $members $tie_cells] {
        $inst setDoNotTouch 1
    }
    foreach net [concat {*}[dict values $ties]] {
        $net setDoNotTouch 1
    }
    incr number
}
puts [format "spare: %d islands, %d cells, %.0f um2" $number [expr {$number * [llength $template]}] \
    [expr {double($area) / $dbu / $dbu}]]
foreach island $islands {
    lassign [centre_of $island] cx cy
    puts [format "spare: island %s at %.1f %.1f" [lindex $island 3] [expr {double($cx) / $dbu}] \
        [expr {double($cy) / $dbu}]]
}

# Join the new cells to the supplies
global_connect

save_stage 3_1_spare
