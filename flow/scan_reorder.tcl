# Scan chain order by clock tree

# Tell whether a cell is a buffer or an inverter in the Liberty
proc scan_cell_is {inst property} {
    global scan_cell_kinds
    set master [[$inst getMaster] getName]
    if {![info exists scan_cell_kinds($master,$property)]} {
        set cell [lindex [get_lib_cells -quiet */$master] 0]
        set scan_cell_kinds($master,$property) [expr {$cell eq "" ? 0 : [get_property $cell $property]}]
    }
    return $scan_cell_kinds($master,$property)
}

# Find the one signal input of a cell
proc scan_single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

# Find the output pin that drives a net
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# Find the input pins behind a net and the buffers on the way
# Repair may have buffered a chain's link, so the walk goes on through buffers.
proc scan_loads {net} {
    set loads {}
    set buffers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set output [$inst findITerm X]
            if {[scan_cell_is $inst is_buffer] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend buffers $inst
                lappend nets [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $buffers]
}

# Find the clock cells above a flop, from the root down to its leaf buffer
# The walk stops at a pad or at a cell with several data inputs, such as a clock mux.
proc scan_clock_path {inst} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [llength $path] < 64} {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        set path [linsert $path 0 [$cell getName]]
        if {[string match PAD* [[$cell getMaster] getType]]} {
            break
        }
        set input [$cell findITerm CLK]
        if {$input eq "NULL" && ([scan_cell_is $cell is_buffer] || [scan_cell_is $cell is_inverter])} {
            set input [scan_single_input $cell]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $path
}

# Order flops by their clock paths below a depth
# Each step takes the sibling group, and then within a leaf net the flop, nearest to the end of the
# chain so far, so that the chain stays short.
proc scan_order_group {flops paths places depth point_name} {
    upvar $point_name point
    set groups [dict create]
    foreach flop $flops {
        dict lappend groups [lindex [dict get $paths $flop] $depth] $flop
    }

    set order {}
    while {[dict size $groups]} {
        set nearest {}
        set best inf
        dict for {key members} $groups {
            foreach flop $members {
                set distance [scan_distance $point [dict get $places $flop]]
                if {$distance < $best} {
                    set best $distance
                    set nearest $key
                }
            }
        }
        set members [dict get $groups $nearest]
        dict unset groups $nearest
        if {$nearest ne ""} {
            lappend order {*}[scan_order_group $members $paths $places [expr {$depth + 1}] point]
            continue
        }

        # Walk the flops of one leaf net
        while {[llength $members]} {
            set pick 0
            set best inf
            set index 0
            foreach flop $members {
                set distance [scan_distance $point [dict get $places $flop]]
                if {$distance < $best} {
                    set best $distance
                    set pick $index
                }
                incr index
            }
            set flop [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $flop
            set point [dict get $places $flop]
        }
    }
    return $order
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Estimate a chain's wire as the Manhattan length through its cell centres, in um
proc scan_wire {insts} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    set last {}
    foreach inst $insts {
        set point [scan_centre $inst]
        if {[llength $last]} {
            set length [expr {$length + [scan_distance $last $point]}]
        }
        set last $point
    }
    return [expr {double($length) / $dbu}]
}

# Count neighbours on one leaf clock net
proc scan_shared_pairs {flops} {
    set pairs 0
    set previous NULL
    foreach flop $flops {
        set net [[$flop findITerm CLK] getNet]
        if {$previous ne "NULL" && $net eq $previous} {
            incr pairs
        }
        set previous $net
    }
    return $pairs
}

# Tell whether a flop is the first stage of a synchronizer
proc scan_first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Reorder every chain so that flops on one branch of the clock tree are neighbours
# In the shift mode every domain hangs on clk_core, so a link between two leaf buffers sees their skew
# and the derates on both paths, which hold repair pads out. Each chain keeps its flops, its scan input
# and its scan output gate.
proc reorder_scan_chains {} {
    global scan_chains scan_cells scan_no_end
    set block [ord::get_db_block]

    set masters {}
    foreach {plain scan} $scan_cells {
        lappend masters $scan
    }

    set totals [dict create flops 0 groups 0 before 0 after 0 wire_before 0.0 wire_after 0.0]
    set spare_buffers {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        # Find the scan input net and the output gate by their pads
        set source_net "NULL"
        foreach iterm [[[$block findBTerm host_data\[$chain\]] getNet] getITerms] {
            set pad [$iterm getInst]
            if {[string match PAD* [[$pad getMaster] getType]]} {
                set source_net [[$pad findITerm p2c] getNet]
            }
        }
        set end_gate "NULL"
        foreach iterm [[[$block findBTerm host_data\[[expr {$chain + $scan_chains}]\]] getNet] getITerms] {
            set pad [$iterm getInst]
            if {[string match PAD* [[$pad getMaster] getType]]} {
                set end_gate [[scan_driver [[$pad findITerm c2p] getNet]] getInst]
            }
        }
        if {$source_net eq "NULL" || $end_gate eq "NULL"} {
            error "scan reorder: chain $chain has no scan input or output pad"
        }

        # Follow the chain from its scan input to its output gate
        set flops {}
        set predecessor [dict create]
        set end_pin NULL
        set net $source_net
        set from $source_net
        while {1} {
            lassign [scan_loads $net] loads buffers
            lappend spare_buffers {*}[lmap inst $buffers {$inst getName}]
            set next {}
            set ends {}
            foreach load $loads {
                set inst [$load getInst]
                if {[[$inst getMaster] getName] in $masters && [[$load getMTerm] getName] eq "SCD"} {
                    lappend next $inst
                } elseif {$inst eq $end_gate} {
                    lappend ends $load
                }
            }
            if {[llength $next] > 1} {
                error "scan reorder: chain $chain forks at [llength $flops] flops"
            }
            if {[llength $next] == 0} {
                if {[llength $flops] && [llength $ends] == 1} {
                    set end_pin [lindex $ends 0]
                }
                break
            }
            set flop [lindex $next 0]
            dict set predecessor $flop $from
            lappend flops $flop
            set net [[$flop findITerm Q] getNet]
            set from $flop
        }
        if {$end_pin eq "NULL"} {
            error "scan reorder: chain $chain does not reach [$end_gate getName]"
        }
        set first_source [[[lindex $flops 0] findITerm SCD] getNet]

        # Group the flops by their clock paths, starting from the scan input
        set paths [dict create]
        set places [dict create]
        set leaves [dict create]
        foreach flop $flops {
            dict set paths $flop [scan_clock_path $flop]
            dict set places $flop [scan_centre $flop]
            dict incr leaves [[$flop findITerm CLK] getNet]
        }
        set source [[scan_driver $source_net] getInst]
        set point [scan_centre $source]
        set order [scan_order_group $flops $paths $places 0 point]

        # End no chain on the first stage of a synchronizer
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [scan_first_stage [lindex $order $end] $scan_no_end]} {
            incr end -1
        }
        set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]

        # Restitch the links that changed
        set changed 0
        set previous NULL
        foreach flop $order {
            set pin [$flop findITerm SCD]
            if {$previous eq "NULL"} {
                if {[$pin getNet] ne $first_source} {
                    connect_pin $pin $first_source
                    incr changed
                }
            } elseif {[dict get $predecessor $flop] ne $previous} {
                connect_pin $pin [[$previous findITerm Q] getNet]
                incr changed
            }
            set previous $flop
        }
        if {[lindex $order end] ne [lindex $flops end]} {
            $end_pin disconnect
            $end_pin connect [[[lindex $order end] findITerm Q] getNet]
            incr changed
        }

        # Report the chain
        set wire_before [scan_wire [concat [list $source] $flops [list $end_gate]]]
        set wire_after [scan_wire [concat [list $source] $order [list $end_gate]]]
        set before [scan_shared_pairs $flops]
        set after [scan_shared_pairs $order]
        puts [format "scan reorder: chain %d, %d flops on %d leaf nets, %d links changed, ends at %s" \
            $chain [llength $order] [dict size $leaves] $changed [[lindex $order end] getName]]
        puts [format "scan reorder: chain %d, pairs on one leaf %d -> %d, wire %.0f -> %.0f um" \
            $chain $before $after $wire_before $wire_after]
        dict incr totals flops [llength $order]
        dict incr totals groups [dict size $leaves]
        dict incr totals before $before
        dict incr totals after $after
        dict set totals wire_before [expr {[dict get $totals wire_before] + $wire_before}]
        dict set totals wire_after [expr {[dict get $totals wire_after] + $wire_after}]
    }

    # Remove buffers that drive nothing now
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach name [lsort -unique $spare_buffers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set net [[$inst findITerm X] getNet]
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }

    puts [format "scan reorder: %d chains, %d flops on %d leaf nets, pairs on one leaf %d -> %d" \
        $scan_chains [dict get $totals flops] [dict get $totals groups] [dict get $totals before] \
        [dict get $totals after]]
    puts [format "scan reorder: wire %.0f -> %.0f um, %d idle buffers removed" \
        [dict get $totals wire_before] [dict get $totals wire_after] $removed]
}
