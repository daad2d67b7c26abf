# Metal-only ECO of the walk at the edges

source flow/load.tcl
source flow/scenes.tcl
source flow/parasitics.tcl
read_db $::env(EDGE_START)
set_layout_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_time [clock seconds]

proc step {text} {
    global start_time
    puts "edge_eco: [expr {[clock seconds] - $start_time}] s: $text"
}

# Read the gates, the moved pins and the binding
set gates [dict create]
set moves {}
set in [open $::env(EDGE_GATES)]
while {[gets $in line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} {
        continue
    }
    switch [lindex $line 0] {
        gate {dict set gates [lindex $line 1] [list [lindex $line 2] [lrange $line 3 end]]}
        move {lappend moves [lrange $line 1 end]}
        default {error "edge_eco: unknown line in $::env(EDGE_GATES): $line"}
    }
}
close $in
set binding [dict create]
set in [open $::env(EDGE_BINDING)]
while {[gets $in line] >= 0} {
    if {[lindex $line 0] eq "bind"} {
        dict set binding [lindex $line 1] [lindex $line 2]
    }
}
close $in
foreach gate [dict keys $gates] {
    if {![dict exists $binding $gate]} {
        error "edge_eco: gate $gate has no spare in $::env(EDGE_BINDING)"
    }
    lassign [dict get $gates $gate] master
    set inst [$block findInst [dict get $binding $gate]]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "edge_eco: spare [dict get $binding $gate] of $gate is not a $master"
    }
}
step "[dict size $gates] gates bound to spares, [llength $moves] pins to move"

# Time the start on the scaled extraction
proc time_corners {name} {
    global build extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build/$name.spef
    foreach corner {slow fast} {
        write_corner_spef $build/$name.spef $build/${name}_$corner.spef $corner
        read_spef -name $corner $build/${name}_$corner.spef
    }
    define_mode_scenes 1 {slow slow fast fast}
    exclude_nand_windows
}

# Find the worst slack at the given pins in one scene
# A pin's own slack property spans every scene defined so far, the start's too, so the scene's report is
# read instead.
proc pins_slack {pins scene delay} {
    global build
    report_checks -to $pins -path_delay $delay -scenes $scene -format end > $build/edge_slack.txt
    set worst {}
    set in [open $build/edge_slack.txt]
    while {[gets $in line] >= 0} {
        if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $pin]
            }
        }
    }
    close $in
    if {$worst eq ""} {
        return {none -}
    }
    return $worst
}

# Write each scene's worst slacks and those at the tracker's decision registers
proc report_edge_timing {title} {
    global build modes
    set pins [get_pins -quiet {u_core.u_track.hold_target*/D u_core.u_track.decide_*/D}]
    set out [open $build/edge_timing.rpt a]
    puts $out "== $title"
    puts $out [format "%-16s %9s %9s %13s %12s" scene setup hold tracker_setup tracker_hold]
    foreach mode $modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            set setup [worst_slack -max -scene $scene]
            set hold [worst_slack -min -scene $scene]
            lassign [pins_slack $pins $scene max] tracker_setup tracker_pin
            lassign [pins_slack $pins $scene min] tracker_hold
            puts $out [format "%-16s %9.3f %9.3f %13s %12s" $scene $setup $hold $tracker_setup $tracker_hold]
            puts "edge_eco: $title: $scene setup [format %.3f $setup] hold [format %.3f $hold],\
                tracker setup $tracker_setup ($tracker_pin) hold $tracker_hold"
        }
    }
    close $out
    set mode [lindex $modes 0]
    report_checks -to $pins -path_delay max -scenes ${mode}_slow -fields {fanout cap slew} >> $build/edge_timing.rpt
    report_checks -to $pins -path_delay min -scenes ${mode}_fast -fields {fanout cap slew} >> $build/edge_timing.rpt
}
file delete $build/edge_timing.rpt
time_corners edge_before
report_edge_timing "before the ECO"
step "timed the start"

# Record every cell's place, the nets without wires and every wire as the router stored it
# The router may move wires of nets next to the touched ones, so the changed region and the change list
# are taken from every wire that differs after the change, not from the touched nets alone.
proc wire_print {wire} {
    set data {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    return $data
}
proc wire_box {wire} {
    set box [$wire getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set start_wires [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set start_wires [$net getName] [list [wire_print $wire] [wire_box $wire]]
    }
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set unwired [dict create]
foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
        dict set unwired [$net getName] 1
    }
}

# Join the spares to the logic
# Each spare's inputs leave their tie net, which keeps its other loads, and the spare and its nets stay
# dont_touch afterwards like every other spare.
global_route -start_incremental
set touched [dict create]
proc net_named {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_edge_* $name]} {
            error "edge_eco: no net $name in the start database"
        }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
foreach gate [dict keys $gates] {
    lassign [dict get $gates $gate] master pins
    set inst [$block findInst [dict get $binding $gate]]
    $inst setDoNotTouch 0
    foreach pin $pins {
        lassign [split $pin =] pin_name net_name
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "edge_eco: [$inst getName] has no pin $pin_name"
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $old setDoNotTouch 0
            dict set touched [$old getName] 1
            $iterm disconnect
        }
        set net [net_named $net_name]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}
foreach move $moves {
    lassign $move name pin_name net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
        error "edge_eco: no pin $name/$pin_name"
    }
    set iterm [$inst findITerm $pin_name]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [net_named $net_name]
}
step "joined the spares: [dict size $touched] nets touched"

# Check that every used spare input is driven and every output loaded
set faults 0
foreach gate [dict keys $gates] {
    set inst [$block findInst [dict get $binding $gate]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts "edge_eco: [$inst getName]/[[$iterm getMTerm] getName] has no net"
            incr faults
        } elseif {[$iterm isInputSignal] && [$net getFirstOutput] eq "NULL" && ![llength [$net getBTerms]]} {
            puts "edge_eco: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName], which nothing drives"
            incr faults
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
            puts "edge_eco: [$inst getName]/[[$iterm getMTerm] getName] drives nothing"
            incr faults
        }
    }
}
if {$faults} {
    error "edge_eco: $faults spare pins left open"
}

# Route the touched nets again by metal and vias
# Antennas are cured by metal bridges only, since a diode or repeater would be a new cell.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -bridge_antennas -output_drc $build/edge_route_drc.rpt
set antennas [check_antennas -report_file $build/edge_antenna.rpt]
step "routed [dict size $touched] nets, $antennas antenna violations"
if {$antennas} {
    repair_antennas $antenna_cell -jumper_only -ratio_margin $antenna_margin
    detailed_route -top_routing_layer $route_top_layer -bridge_antennas -output_drc $build/edge_route_drc.rpt
    set antennas [check_antennas -report_file $build/edge_antenna.rpt]
    step "after metal bridges: $antennas antenna violations"
}
foreach gate [dict keys $gates] {
    [$block findInst [dict get $binding $gate]] setDoNotTouch 1
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [string match spare_* $name]} {
        $net setDoNotTouch 1
    }
}

# Check that no cell was added, removed, moved, turned or changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "edge_eco: cell $name added or changed"
        incr changed
    }
}
incr changed [expr {[dict size $places] - [llength [$block getInsts]]}]
step "$changed cells added, removed, moved or changed"
if {$changed} {
    error "edge_eco: the change touched cells"
}

# Count the router's markers and the wiring faults
drt::check_drc -output_file $build/edge_drc.rpt
set markers 0
set in [open $build/edge_drc.rpt]
while {[gets $in line] >= 0} {
    if {[string match "*violation type:*" $line]} {
        incr markers
    }
}
close $in
step "$markers router markers, [check_wiring] wiring faults"

# Find every net whose wire the change made, moved or removed
set changed_boxes {}
set neighbours {}
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set now {}
    if {$wire ne "NULL"} {
        set now [list [wire_print $wire] [wire_box $wire]]
    }
    set before {}
    if {[dict exists $start_wires $name]} {
        set before [dict get $start_wires $name]
    }
    if {$now eq $before} {
        continue
    }
    foreach record [list $before $now] {
        if {[llength $record]} {
            lappend changed_boxes [lindex $record 1]
        }
    }
    if {![dict exists $touched $name]} {
        lappend neighbours $name
    }
}
step "[llength $neighbours] nets beside the touched ones rerouted"

# Time the change
time_corners edge_routed
report_edge_timing "after the ECO"
step "timed the change"

# Write the change list and the changed region
set out [open $build/edge_changes.txt w]
puts $out "gates bound [dict size $gates]"
puts $out "pins moved [llength $moves]"
puts $out "nets rerouted [dict size $touched]"
puts $out "nets beside them rerouted [llength $neighbours]"
puts $out "antenna violations $antennas"
puts $out "router markers $markers"
foreach gate [lsort [dict keys $gates]] {
    set inst [$block findInst [dict get $binding $gate]]
    lassign [$inst getLocation] x y
    puts $out "bound $gate [$inst getName] [[$inst getMaster] getName] [format %.2f [expr {double($x) / $dbu}]]\
        [format %.2f [expr {double($y) / $dbu}]]"
}
foreach move $moves {
    puts $out "moved [join $move]"
}
foreach name [lsort [dict keys $touched]] {
    puts $out "rerouted $name"
}
foreach name [lsort $neighbours] {
    puts $out "beside $name"
}
close $out
proc microns {box} {
    global dbu
    return [format "%.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set out [open $build/edge_region.txt w]
foreach gate [dict keys $gates] {
    puts $out [microns [[$block findInst [dict get $binding $gate]] getBBox]]
}
foreach box $changed_boxes {
    puts $out [join [lmap value $box {format %.2f [expr {$value / double($dbu)}]}]]
}
close $out
step "wrote $build/edge_changes.txt and $build/edge_region.txt"

save_stage 9_fill
step "done"
