# Write strobe route and its neighbours

source flow/config.tcl
set_thread_count $threads
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set line_prefix u_core.u_phy.u_write_line.
set reach [expr {30 * $dbu}]
puts "strobe_route: $build/final.odb"

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc place {x y} {
    return "([um $x], [um $y])"
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc corners {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc merge {box other} {
    if {![llength $box]} {
        return $other
    }
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]
}

# Measure the Manhattan gap between two boxes, zero where they touch or overlap
proc gap {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other a0 b0 a1 b1
    expr {max(0, $a0 - $x1, $x0 - $a1) + max(0, $b0 - $y1, $y0 - $b1)}
}

proc widen {table key box} {
    upvar $table boxes
    if {[dict exists $boxes $key]} {
        set box [merge [dict get $boxes $key] $box]
    }
    dict set boxes $key $box
}

proc nearest {box targets} {
    set distance [expr {1 << 40}]
    foreach target $targets {
        set distance [expr {min($distance, [gap $box $target])}]
    }
    return $distance
}

proc pin_point {iterm} {
    centre [corners [$iterm getBBox]]
}

proc pin_distance {from to} {
    lassign [pin_point $from] x0 y0
    lassign [pin_point $to] x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "strobe_route: [$inst getName] has no output pin"
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in {INPUT INOUT}} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Record every cell's box and each spare island's box
set cells {}
set islands [dict create]
foreach inst [$block getInsts] {
    set box [corners [$inst getBBox]]
    lappend cells [list [$inst getName] [[$inst getMaster] isFiller] $box]
    if {[regexp "^${spare_prefix}(\\d+)_" [$inst getName] -> number]} {
        widen islands $number $box
    }
}
puts "strobe_route: [llength $cells] cells, [dict size $islands] spare islands"

# Sort the cells within reach of some box into logic, fill and islands
proc neighbours {label boxes} {
    global cells islands reach spare_prefix line_prefix
    set outer {}
    foreach box $boxes {
        set outer [merge $outer $box]
    }
    lassign $outer x0 y0 x1 y1
    set outer [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
    set groups [dict create]
    set fill 0
    foreach cell $cells {
        lassign $cell name filler box
        if {[gap $box $outer] > 0 || [string match $spare_prefix* $name] || [string match $line_prefix* $name]} {
            continue
        }
        if {[nearest $box $boxes] > $reach} {
            continue
        }
        if {$filler} {
            incr fill
            continue
        }
        set group gates
        regexp {^(u_core\.[^.]+)\.} $name -> group
        dict incr groups $group
    }
    set counts {}
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
        lappend counts "$group $count"
    }
    puts "$label: logic [join $counts {, }]; fill $fill"
    set ranked {}
    dict for {number box} $islands {
        lappend ranked [list $number [nearest $box $boxes]]
    }
    set listed {}
    foreach entry [lrange [lsort -index 1 -integer $ranked] 0 2] {
        lassign $entry number distance
        lappend listed "${spare_prefix}$number [um $distance] um[expr {$distance <= $reach ? { (within reach)} : {}}]"
    }
    puts "$label: nearest islands [expr {[llength $listed] ? [join $listed {, }] : {none}}]"
}

# List the write line's cells and their spread
set line {}
set line_box {}
set line_boxes {}
foreach inst [$block getInsts] {
    if {[string match $line_prefix* [$inst getName]]} {
        lappend line $inst
        set box [corners [$inst getBBox]]
        set line_box [merge $line_box $box]
        lappend line_boxes $box
    }
}
if {![llength $line]} {
    error "strobe_route: no cell named $line_prefix*"
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line] {
    puts "line: [string range [$inst getName] [string length $line_prefix] end] [[$inst getMaster] getName]\
        [place {*}[$inst getLocation]] [$inst getPlacementStatus]"
}
lassign $line_box x0 y0 x1 y1
lassign [centre $line_box] line_x line_y
puts "line: [llength $line] cells in [place $x0 $y0] to [place $x1 $y1],\
    [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] um, centre [place $line_x $line_y]"

# Find the mux whose output leaves the line
set last NULL
foreach inst $line {
    set output [output_of $inst]
    foreach load [loads_of [$output getNet]] {
        if {![string match $line_prefix* [[$load getInst] getName]]} {
            set last $inst
        }
    }
}
if {$last eq "NULL"} {
    error "strobe_route: no cell of the line drives a cell outside it"
}
set driver [output_of $last]
set net [$driver getNet]
puts "net: [$net getName] driven by [pin_name $driver] [[$last getMaster] getName] at [place {*}[pin_point $driver]]"
foreach load [loads_of $net] {
    puts "net: load [pin_name $load] [[[$load getInst] getMaster] getName] at [place {*}[pin_point $load]],\
        [um [pin_distance $driver $load]] um from the driver"
}

# Walk the route of the mux output, layer by layer
set wire [$net getWire]
if {$wire eq "NULL"} {
    error "strobe_route: [$net getName] has no route"
}
set decoder [odb::dbWireDecoder]
$decoder begin $wire
set lengths [dict create]
set vias [dict create]
set segments {}
set previous {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        set previous {}
        set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $previous]} {
            lassign $previous ax ay
            lassign $point bx by
            set length [expr {abs($bx - $ax) + abs($by - $ay)}]
            dict incr lengths $layer $length
            if {$length} {
                lappend segments [list $layer [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] \
                    [expr {max($ax, $bx)}] [expr {max($ay, $by)}]] $length]
            }
        }
        set previous $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        dict incr vias [$via getName]
        set layer [[$decoder getLayer] getName]
    }
}
set route_boxes {}
foreach segment $segments {
    lassign $segment layer box length
    lassign $box ax ay bx by
    puts "route: $layer [place $ax $ay] to [place $bx $by], [um $length] um"
    lappend route_boxes $box
}
set total 0
set by_layer {}
foreach layer [lsort [dict keys $lengths]] {
    lappend by_layer "$layer [um [dict get $lengths $layer]]"
    incr total [dict get $lengths $layer]
}
set via_count 0
set by_via {}
foreach via [lsort [dict keys $vias]] {
    lappend by_via "$via [dict get $vias $via]"
    incr via_count [dict get $vias $via]
}
puts "route: [$net getName] [um $total] um ([join $by_layer {, }]), $via_count vias ([join $by_via {, }])"

# Follow the strobe from the mux to the pad
set pin $driver
set pad NULL
for {set step 0} {$step < 6 && $pad eq "NULL"} {incr step} {
    set hop [$pin getNet]
    set loads [loads_of $hop]
    if {[llength $loads] != 1} {
        error "strobe_route: [$hop getName] has [llength $loads] loads"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set length [expr {[$hop getWire] eq "NULL" ? 0 : [[$hop getWire] getLength]}]
    puts "strobe: [$hop getName] from [pin_name $pin] at [place {*}[pin_point $pin]] to [pin_name $load]\
        at [place {*}[pin_point $load]], [um [pin_distance $pin $load]] um apart, routed [um $length] um"
    if {[[$inst getMaster] isPad]} {
        set pad $inst
        set pad_driver [$pin getInst]
    } else {
        set pin [output_of $inst]
    }
}
if {$pad eq "NULL"} {
    error "strobe_route: no pad within six cells of [pin_name $driver]"
}
lassign [centre [corners [$pad_driver getBBox]]] x y
puts "strobe: pad [$pad getName] [[$pad getMaster] getName] at [place {*}[$pad getLocation]],\
    driven by [$pad_driver getName] [[$pad_driver getMaster] getName] at [place $x $y],\
    [um [expr {abs($x - $line_x) + abs($y - $line_y)}]] um from the line's centre"

# Measure the DQ launch against the strobe
foreach inst [$block getInsts] {
    if {![string match g_nand_io* [$inst getName]] || [$inst findITerm c2p] eq "NULL"} {
        continue
    }
    set pin [$inst findITerm c2p]
    set source NULL
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set source $iterm
        }
    }
    if {$source eq "NULL"} {
        error "strobe_route: nothing drives [pin_name $pin]"
    }
    puts "dq: [pin_name $pin] at [place {*}[pin_point $pin]] driven by [pin_name $source]\
        at [place {*}[pin_point $source]], [um [pin_distance $source $pin]] um apart,\
        routed [um [[[$pin getNet] getWire] getLength]] um"
}
set launch_box {}
foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_phy\.dq_(rise|fall)_q} [$inst getName]]} {
        set launch_box [merge $launch_box [corners [$inst getBBox]]]
    }
}
if {![llength $launch_box]} {
    error "strobe_route: no DQ launch flop"
}
lassign $launch_box x0 y0 x1 y1
lassign [centre $launch_box] x y
puts "dq: launch flops in [place $x0 $y0] to [place $x1 $y1],\
    centre [um [expr {abs($x - $line_x) + abs($y - $line_y)}]] um from the line's centre"

# List the neighbours of the route and of the line
neighbours "near route" $route_boxes
neighbours "near line" $line_boxes

# Compare with another layout's DEF
# The other layout is read from its DEF, because a session holds one database.
if {[info exists ::env(COMPARE_DEF)]} {
    set other_line [dict create]
    set other_islands [dict create]
    set other_box {}
    set file [open $::env(COMPARE_DEF)]
    while {[gets $file text] >= 0} {
        if {[string match "END COMPONENTS*" $text]} {
            break
        }
        set pattern {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)}
        if {![regexp $pattern $text -> name master x y]} {
            continue
        }
        set cell [[ord::get_db] findMaster $master]
        set box [list $x $y [expr {$x + [$cell getWidth]}] [expr {$y + [$cell getHeight]}]]
        if {[string match $line_prefix* $name]} {
            dict set other_line $name $box
            set other_box [merge $other_box $box]
        } elseif {[regexp "^${spare_prefix}(\\d+)_" $name -> number]} {
            widen other_islands $number $box
        }
    }
    close $file
    if {[dict size $other_line] != [llength $line]} {
        error "strobe_route: the compared DEF holds [dict size $other_line] line cells, this layout [llength $line]"
    }

    # Measure how far each line cell moved
    set shifts {}
    foreach inst $line {
        lassign [centre [corners [$inst getBBox]]] x y
        lassign [centre [dict get $other_line [$inst getName]]] ox oy
        lappend shifts [expr {abs($x - $ox) + abs($y - $oy)}]
    }
    lassign [centre $other_box] ox oy
    set least [tcl::mathfunc::min {*}$shifts]
    set most [tcl::mathfunc::max {*}$shifts]
    puts "compare: line centre there [place $ox $oy], here [um [expr {$line_x - $ox}]], [um [expr {$line_y - $oy}]] um\
        from it, each cell [um $least] to [um $most] um from its place there"

    # Check for the other layout's islands on this line and route
    set hits {}
    dict for {number box} $other_islands {
        set distance [nearest $box [concat $line_boxes $route_boxes]]
        if {$distance <= $reach} {
            lassign $box x0 y0 x1 y1
            lappend hits "${spare_prefix}$number in [place $x0 $y0] to [place $x1 $y1], [um $distance] um"
        }
    }
    if {![llength $hits]} {
        set hits none
    }
    puts "compare: islands there within [um $reach] um of this line or route: [join $hits {, }]"

    # Show what stands here on the other line's place
    neighbours "on other line" [dict values $other_line]
}
puts "strobe_route: done"
