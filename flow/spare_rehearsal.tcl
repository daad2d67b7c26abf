# Rehearsal of a metal-only change with spare cells

source flow/load.tcl
read_db $::env(REHEARSAL_START)
set_layout_rules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

proc step {text} {
    global start
    puts "rehearsal: [expr {[clock seconds] - $start}] s: $text"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Find the register ring's flip-flops and the island nearest them
# The ring runs at 100 ns, so two inverters in one of its data nets leave it far from any limit.
set ring {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {[string match u_core.u_ring.* [$inst getName]] && [$inst findITerm D] ne "NULL" \
            && [[$inst getMaster] getType] eq "CORE"} {
        lappend ring $inst
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
}
if {![llength $ring]} {
    error "rehearsal: no register of u_core.u_ring"
}
set ring_x [expr {$sum_x / [llength $ring]}]
set ring_y [expr {$sum_y / [llength $ring]}]
set first NULL
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}*_inv_1_0 [$inst getName]]} {
        lassign [centre $inst] x y
        set reach [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
        if {$first eq "NULL" || $reach < $best} {
            set first $inst
            set best $reach
        }
    }
}
set island [string range [$first getName] 0 end-[string length inv_1_0]]
set second [$block findInst ${island}inv_1_1]
if {$first eq "NULL" || $second eq "NULL"} {
    error "rehearsal: no island with two spare inverters"
}

# Pick the ring flip-flop nearest the island whose data pin a gate drives
set target NULL
foreach inst [lsort -command {apply {{a b} {
    expr {[distance $a $::first] - [distance $b $::first]}
}}} $ring] {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
            set target $inst
            set driver $iterm
            break
        }
    }
    if {$target ne "NULL"} {
        break
    }
}
if {$target eq "NULL"} {
    error "rehearsal: no ring flip-flop with a gate on its data pin"
}
set net [[$target findITerm D] getNet]
step "inverters [$first getName] and [$second getName], [expr {double([distance $first $target]) / $dbu}] um\
    from [$target getName]/D on [$net getName], driven by [[$driver getInst] getName]"

# Record every cell's place, the fill cells among them
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

# Cut both inverters from their tie and put them in series before the data pin
global_route -start_incremental
set tie [[$first findITerm A] getNet]
foreach inst [list $first $second] {
    $inst setDoNotTouch 0
}
$tie setDoNotTouch 0
[$first findITerm A] disconnect
[$second findITerm A] disconnect
[$target findITerm D] disconnect
[$first findITerm A] connect $net
set middle [odb::dbNet_create $block ${island}rehearsal_0]
set out [odb::dbNet_create $block ${island}rehearsal_1]
[$first findITerm Y] connect $middle
[$second findITerm A] connect $middle
[$second findITerm Y] connect $out
[$target findITerm D] connect $out
step "cut [$tie getName] from both inverters and joined them to [$net getName]"

# Route the four changed nets again, by metal and vias alone
foreach changed [list $net $tie $middle $out] {
    if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
    }
}
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $build/rehearsal_drc.rpt
set antennas [check_antennas -report_file $build/rehearsal_antenna.rpt]
step "routed [$net getName], [$tie getName], [$middle getName] and [$out getName]; $antennas antenna violations"

# Check that no cell was added, removed, moved, turned or changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne \
            [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
set changed [expr {$changed + [dict size $places] - [llength [$block getInsts]]}]
step "$changed cells added, removed, moved or changed"
if {$changed} {
    error "rehearsal: the change touched cells"
}
set faults [check_wiring]
step "$faults wiring faults"

# Write the database, DEF and netlist
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $build/final.v
step "wrote $build/final.def and $build/final.v"
