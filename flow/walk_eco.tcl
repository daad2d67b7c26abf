# Functional ECO of the walk on the routed layout

source flow/load.tcl
source flow/scenes.tcl
source flow/parasitics.tcl
read_db $::env(WALK_START)
set_layout_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix eco_walk_
set start_time [clock seconds]

# Report progress with the time taken so far
proc step {text} {
    global start_time
    puts "walk_eco: [expr {[clock seconds] - $start_time}] s: $text"
}

# Read a changed register's data pin as the timer names it
proc data_pin {name} {
    return [get_pins [string map {\[ \\\[ \] \\\]} $name]/D]
}

# Find the worst slack at the given pins in one scene
# Scan shift times no path into a data pin, so a scene can have none.
proc pins_slack {pins scene delay} {
    global build
    report_checks -to $pins -path_delay $delay -scenes $scene -format end > $build/walk_slack.txt
    set slacks {}
    set in [open $build/walk_slack.txt]
    while {[gets $in line] >= 0} {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
            lappend slacks $slack
        }
    }
    close $in
    if {![llength $slacks]} {
        return none
    }
    return [format %.3f [tcl::mathfunc::min {*}$slacks]]
}

# Write the worst slacks of every scene, and those at the changed registers
proc report_walk_timing {title pins} {
    global build modes
    set out [open $build/walk_timing.rpt a]
    puts $out "== $title"
    puts $out [format "%-16s %9s %9s %9s %9s" scene setup hold walk_setup walk_hold]
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            puts $out [format "%-16s %9.3f %9.3f %10s %9s" $scene [worst_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [pins_slack $pins $scene max] [pins_slack $pins $scene min]]
        }
    }
    close $out
    foreach mode $modes {
        foreach corner {slow fast} {
            foreach delay {max min} {
                report_checks -to $pins -path_delay $delay -scenes ${mode}_$corner -format end >> $build/walk_timing.rpt
            }
        }
    }
    set mode [lindex $modes 0]
    report_checks -to $pins -path_delay max -scenes ${mode}_slow -fields {fanout cap slew} >> $build/walk_timing.rpt
    report_checks -to $pins -path_delay min -scenes ${mode}_fast -fields {fanout cap slew} >> $build/walk_timing.rpt
}

# Time every mode and corner on the scaled extraction
# The nominal extraction is scaled for each corner, as in the routed ECO of the full flow.
proc time_corners {name} {
    global build extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/$name.spef
    foreach corner {slow fast} {
        write_corner_spef $build/$name.spef $build/${name}_$corner.spef $corner
        read_spef -name $corner $build/${name}_$corner.spef
    }
}

# Read the cone
set cone_cells {}
set cone_pins {}
set cone_loads {}
set leaves [dict create]
set in [open $::env(WALK_CONE)]
while {[gets $in line] >= 0} {
    switch [lindex $line 0] {
        leaf {lassign $line kind net type name pin; dict set leaves $net [list $type $name $pin]}
        cell {lappend cone_cells [lrange $line 1 end]}
        pin {lappend cone_pins [lrange $line 1 end]}
        load {lappend cone_loads [lrange $line 1 end]}
        default {error "walk_eco: unknown line in the cone: $line"}
    }
}
close $in
step "cone of [llength $cone_cells] cells, [dict size $leaves] leaves, [llength $cone_loads] registers"

# Find the changed registers and the cone's leaves in the layout
# The layout's flops were swapped to scan flops after the floorplan and keep their names and data pin D.
set registers {}
foreach load $cone_loads {
    lassign $load name pin kind net
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "walk_eco: the layout has no register $name with pin $pin"
    }
    lappend registers $name
}
set leaf_nets [dict create]
foreach {net leaf} $leaves {
    lassign $leaf type name pin
    if {$type eq "port"} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "walk_eco: the layout has no port $name"
        }
        dict set leaf_nets $net [$bterm getNet]
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "walk_eco: the layout has no leaf $name/$pin"
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block ${prefix}leaf_[dict size $leaf_nets]]
    }
    dict set leaf_nets $net [$iterm getNet]
}
step "found [llength $registers] registers and [dict size $leaf_nets] leaves in the layout"

# Time the start
file delete $build/walk_timing.rpt
time_corners walk_before
define_mode_scenes 1 {slow slow fast fast}
exclude_nand_windows
set walk_pins [lmap name $registers {data_pin $name}]
report_walk_timing "before the ECO" $walk_pins
set start_setup [worst_slack -max -scene [lindex $modes 0]_slow]
step "timed the start"

# Record every start cell's place, and the nets that the start leaves without wires
# The pads join their bond pads by abutment, so those nets have no wires and are left alone.
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [$inst getLocation]
}
set unwired [dict create]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        dict set unwired [$net getName] 1
    }
}

# Create the cone's cells and nets
global_route -start_incremental
set touched [dict create]
foreach cell $cone_cells {
    lassign $cell name master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "walk_eco: no master $master_name"
    }
    odb::dbInst_create $block $master $name
}
foreach connection $cone_pins {
    lassign $connection name pin kind net_name
    if {$kind eq "leaf"} {
        set net [dict get $leaf_nets $net_name]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
        }
    }
    [[$block findInst $name] findITerm $pin] connect $net
    dict set touched [$net getName] 1
}
step "created [llength $cone_cells] cells"

# Move each changed register's data pin to the new cone
set old_nets {}
foreach load $cone_loads {
    lassign $load name pin kind net_name
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    if {$kind eq "leaf"} {
        set net [dict get $leaf_nets $net_name]
    } else {
        set net [$block findNet $net_name]
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
    }
}

# Remove the old gates that drive nothing now, back to registers, macros and ports
proc is_load {iterm} {
    return [expr {[$iterm getIoType] ne "OUTPUT" && ![$iterm isSpecial]}]
}
set removed {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[is_load $iterm] ? $iterm : [continue]}}]
    if {[llength $loads]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [is_load $iterm] && [$input getSigType] eq "SIGNAL"} {
            lappend old_nets [$input getName]
            dict set touched [$input getName] 1
        }
    }
    set box [$inst getBBox]
    lappend removed [list [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set out [open $build/walk_removed.txt w]
foreach cell $removed {
    puts $out [lindex $cell 0]
}
close $out
step "removed [llength $removed] old gates, listed in $build/walk_removed.txt"

# Place the given cells in free sites beside their neighbours
# Only fillers near a target are taken out, every other cell is locked, and the fillers that the new cells
# do not cover go back with their names. The gaps left over are filled again.
proc place_cells {cells targets} {
    global block dbu filler_cells prefix
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set bin_width [expr {10 * $dbu}]
    set reach_x [expr {25 * $dbu}]
    set reach_rows 3

    # Mark the bins near each target
    set moving [dict create]
    set bins [dict create]
    foreach cell $cells target $targets {
        dict set moving $cell 1
        lassign $target x y
        set row_index [expr {$y / $row_height}]
        for {set bin_x [expr {($x - $reach_x) / $bin_width}]} {$bin_x <= ($x + $reach_x) / $bin_width} {incr bin_x} {
            for {set bin_y [expr {$row_index - $reach_rows}]} {$bin_y <= $row_index + $reach_rows} {incr bin_y} {
                dict set bins $bin_x,$bin_y 1
            }
        }
    }

    # Take out the fillers in those bins and lock the rest
    set fillers {}
    set statuses {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst]} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isFiller]} {
            set box [$inst getBBox]
            set bin [expr {([$box xMin] + [$box xMax]) / 2 / $bin_width}],[expr {[$box yMin] / $row_height}]
            if {[dict exists $bins $bin]} {
                lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
                odb::dbInst_destroy $inst
                continue
            }
        }
        set status [$inst getPlacementStatus]
        if {$status in {PLACED UNPLACED}} {
            lappend statuses $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    foreach cell $cells target $targets {
        $cell setLocation {*}$target
        $cell setPlacementStatus PLACED
    }
    detailed_placement
    foreach {inst status} $statuses {
        $inst setPlacementStatus $status
    }

    # Put back the fillers that no placed cell covers
    set covered [dict create]
    foreach cell $cells {
        set box [$cell getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach filler $fillers {
        lassign $filler name master location orient
        lassign $location x y
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
                    set free 0
                    break
                }
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    set taken [expr {[llength $fillers] - $restored}]
    foreach filler $fillers {
        if {[$block findInst [lindex $filler 0]] eq "NULL" && [dict exists $::start_places [lindex $filler 0]]} {
            lappend ::fillers_removed [lindex $filler 0]
        }
    }
    set count [llength [$block getInsts]]
    filler_placement -prefix ${prefix}fill_ $filler_cells
    incr ::fillers_added [expr {[llength [$block getInsts]] - $count}]
    global_connect
    step "placed [llength $cells] cells, $taken fillers taken out of [llength $fillers] lifted"
    incr ::fillers_taken $taken
}

# Aim each new cell at the middle of its neighbours
# Registers and leaves stay where they are, and the new cells are pulled together in a few rounds.
set new_cells [lmap cell $cone_cells {$block findInst [lindex $cell 0]}]
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set fixed_x 0
set fixed_y 0
foreach name $registers {
    lassign [centre [$block findInst $name]] x y
    set fixed_x [expr {$fixed_x + $x}]
    set fixed_y [expr {$fixed_y + $y}]
}
set places [dict create]
foreach cell $new_cells {
    dict set places $cell [list [expr {$fixed_x / [llength $registers]}] [expr {$fixed_y / [llength $registers]}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach cell $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set leaf [expr {![string match $prefix* [$net getName]]}]
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} {
                    continue
                }
                if {[dict exists $places $inst]} {
                    lassign [dict get $places $inst] x y
                } elseif {!$leaf || [$other getIoType] eq "OUTPUT"} {
                    lassign [centre $inst] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set places $cell [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
set targets {}
foreach cell $new_cells {
    lassign [dict get $places $cell] x y
    set master [$cell getMaster]
    lappend targets [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]]
}
set fillers_taken 0
set fillers_added 0
set fillers_removed {}
place_cells $new_cells $targets

# Check that no start cell moved
proc check_start_places {} {
    global block start_places
    set moved 0
    set largest 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} {
            continue
        }
        lassign [dict get $start_places $name] x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance} {
            incr moved
            set largest [expr {max($largest, $distance)}]
        }
    }
    step "$moved start cells moved, largest by $largest dbu"
    return $moved
}
if {[check_start_places]} {
    error "walk_eco: start cells moved"
}
check_placement

# Route the touched nets again, and any other net that lost its wires
proc reroute {nets report} {
    global block build route_top_layer unwired
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && ![dict exists $unwired [$net getName]] \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend nets [$net getName]
        }
    }
    set nets [lsort -unique $nets]
    global_route -end_incremental
    detailed_route -top_routing_layer $route_top_layer -output_drc $build/$report.rpt
    step "routed [llength $nets] nets"
    return $nets
}
foreach name [reroute [dict keys $touched] walk_route_drc] {
    dict set touched $name 1
}
set antennas [check_antennas -report_file $build/walk_antenna.rpt]
step "$antennas antenna violations"

# Repair antennas and route again
if {$antennas} {
    global_route -start_incremental
    set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
    step "repair_antennas returned: $diodes"
    set diode_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $antenna_cell && ![dict exists $start_places [$inst getName]]} {
            lappend diode_cells $inst
        }
    }
    if {[llength $diode_cells]} {
        place_cells $diode_cells [lmap cell $diode_cells {$cell getLocation}]
    }
    set antenna_nets [lmap cell $diode_cells {[[lindex [$cell getITerms] 0] getNet] getName}]
    foreach name [reroute [lsort -unique [concat [dict keys $touched] $antenna_nets]] walk_route_antenna_drc] {
        dict set touched $name 1
    }
    set antennas [check_antennas -report_file $build/walk_antenna.rpt]
    step "$antennas antenna violations after repair"
}

# Time the new cone on the routed wires
time_corners walk_routed
define_mode_scenes 1 {slow slow fast fast}
exclude_nand_windows
set walk_pins [lmap name $registers {data_pin $name}]
report_walk_timing "routed, before repair" $walk_pins

# Repair only the new cells and nets
# Every start cell and net but the leaves' is held, so repair can size and buffer the new cone and the
# leaves' nets alone. The cone's setup is aimed at the start's own worst slack, so that it sets no new
# worst path, and the price of area is lowered for the time of this repair, because the cone is small.
set setup_aim [expr {max($routed_setup_margin, $start_setup)}]
set setup_short [lmap pin $walk_pins {expr {[get_property $pin slack_max] < $setup_aim ? $pin : [continue]}}]
set hold_short [lmap pin $walk_pins {expr {[get_property $pin slack_min] < $routed_hold_margin ? $pin : [continue]}}]
step "[llength $setup_short] changed registers under the setup aim of [format %.3f $setup_aim] ns,\
    [llength $hold_short] under the hold margin"
set before_repair [dict create]
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}
if {[llength $setup_short] || [llength $hold_short]} {
    global_route -start_incremental
    set held_cells [get_cells -quiet -filter "name !~ $prefix*" *]
    set held_nets [get_nets -quiet -filter "name !~ $prefix*" *]
    set_dont_touch $held_cells
    set_dont_touch $held_nets
    set leaf_names [lsort -unique [lmap net [dict values $leaf_nets] {$net getName}]]
    set free_leaves [get_nets [lmap name $leaf_names {string map {\[ \\\[ \] \\\]} $name}]]
    unset_dont_touch $free_leaves
    set_opt_config -area_per_period 20
    repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
    if {[llength $setup_short]} {
        repair_timing -setup -setup_margin $setup_aim -skip_cell_moves
    }
    if {[llength $hold_short]} {
        repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only -skip_cell_moves
    }
    set_opt_config -area_per_period 1.2
    unset_dont_touch $held_cells
    unset_dont_touch $held_nets

    # Legalize what repair added or resized
    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_repair $name] || [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
            lappend changed_cells $inst
        }
    }
    step "repair added or resized [llength $changed_cells] cells"
    if {[llength $changed_cells]} {
        place_cells $changed_cells [lmap cell $changed_cells {$cell getLocation}]
        if {[check_start_places]} {
            error "walk_eco: start cells moved in repair"
        }
    }
    set repair_nets {}
    foreach inst $changed_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend repair_nets [[$iterm getNet] getName]
            }
        }
    }
    foreach name [reroute [lsort -unique $repair_nets] walk_repair_drc] {
        dict set touched $name 1
    }
    time_corners walk_repaired
    define_mode_scenes 1 {slow slow fast fast}
    exclude_nand_windows
    set walk_pins [lmap name $registers {data_pin $name}]
    report_walk_timing "routed, after repair" $walk_pins
}

# Count the router's markers and antennas that are left
drt::check_drc -output_file $build/walk_drc.rpt
set markers 0
set in [open $build/walk_drc.rpt]
while {[gets $in line] >= 0} {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $in
set antennas [check_antennas -report_file $build/walk_antenna.rpt]
step "$markers router markers and $antennas antenna violations left"

# Write the change list and the changed region
# Cells that repair added take the prefix too, so that every new cell is found by it.
set added {}
set resized {}
set resized_new 0
set repair_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    if {![dict exists $start_places $name]} {
        if {![string match $prefix* $name]} {
            $inst rename ${prefix}repair_$repair_count
            incr repair_count
        }
        lappend added $inst
        if {[dict exists $before_repair $name] && [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
            incr resized_new
        }
    } elseif {[dict exists $before_repair $name] && [dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
set out [open $build/walk_changes.txt w]
puts $out "cells added [llength $added]"
puts $out "cells removed [llength $removed]"
puts $out "cells resized [llength $resized]"
puts $out "new cells resized by repair $resized_new"
puts $out "fillers removed [llength $fillers_removed]"
puts $out "filler sites taken by new cells $fillers_taken"
puts $out "fillers added $fillers_added"
puts $out "nets rerouted [dict size $touched]"
foreach inst $added {
    puts $out "added [$inst getName] [[$inst getMaster] getName]"
}
foreach cell $removed {
    puts $out "removed [lindex $cell 0] [lindex $cell 1]"
}
foreach name $fillers_removed {
    puts $out "removed $name filler"
}
foreach name $resized {
    puts $out "resized $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
    puts $out "rerouted $name"
}
close $out
set out [open $build/walk_region.txt w]
proc microns {box} {
    global dbu
    return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst $added {
    puts $out [microns [$inst getBBox]]
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        puts $out [microns [[$net getWire] getBBox]]
    }
}
close $out
step "wrote $build/walk_changes.txt and $build/walk_region.txt"

save_stage 9_fill
step "done"
