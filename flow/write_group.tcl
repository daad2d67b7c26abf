# Write group at the NAND pads

set stage_input 3_pdn
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

# Report a fault and count it
proc fault {text} {
    global faults
    puts "write group: FAULT: $text"
    incr faults
}

# Find the pad of a port
proc pad_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return NULL
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Read the table
set orientations {N R0 FS MX S R180 FN MY}
set table flow/write_group.tsv
if {[info exists write_group_table]} {
    set table $write_group_table
}
set handle [open $table]
set entries {}
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 3]]
        || ![string is double -strict [lindex $fields 4]] || ![dict exists $orientations [lindex $fields 5]]} {
        close $handle
        error "write group: $table:$number is not cell, master, anchor, dx, dy and orientation: $line"
    }
    lappend entries $fields
}
close $handle
if {![llength $entries]} {
    error "write group: $table lists no cells"
}

# Collect the rows and every cell already placed
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        lappend placed [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set core_bottom [[$block getCoreArea] yMin]

# Place each cell at its anchor
set anchors [dict create]
set group {}
foreach entry $entries {
    lassign $entry name master port dx dy orient

    # Resolve the anchor pad and the cell
    set pad [pad_of $port]
    if {$pad eq "NULL"} {
        fault "anchor $port has no pad"
        continue
    }
    if {[string match c2p:* $name]} {
        set driven [pad_of [string range $name 4 end]]
        set pin [expr {$driven ne "NULL" ? [$driven findITerm c2p] : "NULL"}]
        set inst NULL
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            foreach iterm [[$pin getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set inst [$iterm getInst]
                }
            }
        }
    } else {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        fault "no cell $name"
        continue
    }
    set label [expr {[string match c2p:* $name] ? "$name ([$inst getName])" : $name}]
    if {[dict exists $anchors [$inst getName]]} {
        fault "$label is listed twice"
        continue
    }
    dict set anchors [$inst getName] $port
    if {[[$inst getMaster] getName] ne $master} {
        fault "$label is a [[$inst getMaster] getName], the table says $master"
        continue
    }

    # Check the place against the rows and the cells placed so far
    set pad_box [$pad getBBox]
    set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2 + round($dx * $dbu)}]
    set y [expr {$core_bottom + round($dy * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set on_row 0
    foreach row $rows {
        lassign $row row_x row_y row_end row_orient site
        if {$row_y == $y && $x >= $row_x && $x + $width <= $row_end && ($x - $row_x) % $site == 0
            && $row_orient eq [dict get $orientations $orient]} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        fault [format "%s at (%.3f, %.3f) %s is not on the sites of a row of that orientation" $label \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
        continue
    }
    set overlap 0
    foreach other $placed {
        lassign $other other_name x0 y0 x1 y1
        if {$other_name ne [$inst getName] && $x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
            fault "$label overlaps $other_name"
            set overlap 1
        }
    }
    if {$overlap} {
        continue
    }

    # Keep a cell of a placement region inside it
    set region [expr {[$inst getGroup] ne "NULL" ? [[$inst getGroup] getRegion] : "NULL"}]
    if {$region ne "NULL"} {
        set inside 0
        foreach boundary [$region getBoundaries] {
            if {$x >= [$boundary xMin] && $y >= [$boundary yMin] && $x + $width <= [$boundary xMax]
                && $y + $height <= [$boundary yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            fault "$label falls outside its region [$region getName]"
            continue
        }
    }

    # Fix the cell and keep it from repair
    $inst setOrient [dict get $orientations $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    lappend placed [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $height}]]
    if {$port eq "nand_dqs"} {
        lappend group [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    }
}
if {$faults} {
    error "write group: $faults faults in $table"
}

# Report the group
set strobe [llength $group]
set data [expr {[dict size $anchors] - $strobe}]
if {!$strobe} {
    error "write group: $table places no cell at nand_dqs"
}
puts "write group: $strobe cells fixed at nand_dqs and $data at the DQ pads"
set box [lindex $group 0]
foreach cell $group {
    set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
        [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
}
puts [format "write group: nand_dqs cells from (%.2f, %.2f) to (%.2f, %.2f) um" {*}[lmap value $box {
    expr {double($value) / $dbu}
}]]

save_stage 3_0_write_group
