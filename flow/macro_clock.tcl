# SRAM clock offset

# Group the clock pins of every macro by port
# A port's clock pins stay on one net, so A_CLK and A_BIST_CLK keep the port A mux in their fan-in and
# switch together with the pin flops.
proc macro_clock_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set port [string index [$mterm getName] 0]
            dict lappend groups [list $inst $port] $iterm
        }
    }
    return $groups
}

# Take the macro clock pins off their nets ahead of the tree
# The tree builder then balances the pin flops alone, and each port's pins join the tree again at a
# point that arrives earlier by the designed offset.
proc detach_macro_clocks {} {
    set roots {}
    dict for {key iterms} [macro_clock_groups] {
        set net [[lindex $iterms 0] getNet]
        foreach iterm $iterms {
            if {[$iterm getNet] ne $net} {
                error "macro clock: [[lindex $key 0] getName] port [lindex $key 1] pins on two nets"
            }
            $iterm disconnect
        }
        dict set roots $key [list [$net getName] $iterms]
    }
    puts "macro clock: [dict size $roots] ports taken off their trees"
    return $roots
}

# Follow a pin back through clock buffers and inverters to the given root net
proc clock_path {iterm root_name} {
    set path {}
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "macro clock: [[$iterm getInst] getName] has an open clock pin"
        }
        lappend path $net
        if {[$net getName] eq $root_name} {
            return $path
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            error "macro clock: no driver on [$net getName] below $root_name"
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            error "macro clock: [$cell getName] ($master) between a pin flop and $root_name"
        }
        set iterm [$cell findITerm A]
    }
}

# Find the registers that launch a port's inputs
# Repair at placement may have put buffers between a pin flop and its macro pin.
proc pin_flops {inst port} {
    set flops {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[string index $name 0] ne $port || ![$iterm isInputSignal] || [string match *_DLY $name]} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set cell [$driver getInst]
            set clock [$cell findITerm CLK]
            if {$clock ne "NULL"} {
                if {$cell ni $flops} {
                    lappend flops $cell
                }
                break
            }
            if {![regexp {^sg13g2_buf_[0-9]+$} [[$cell getMaster] getName]]} {
                break
            }
            set net [[$cell findITerm A] getNet]
        }
    }
    return $flops
}

# Latest rising arrival at a pin in one scene
proc rise_arrival {pin_name scene} {
    with_output_to_variable text {report_arrival -scene $scene [get_pins $pin_name]}
    foreach line [split $text \n] {
        if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $line -> late]} {
            return $late
        }
    }
    error "macro clock: no rising arrival at $pin_name in $scene"
}

# Arrival of a clock net at its driver
proc net_arrival {net scene} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $scene]
        }
    }
    error "macro clock: no driver on [$net getName]"
}

# Mean clock arrival of a port's pin flops
proc flop_arrival {flops scene} {
    set total 0.0
    foreach flop $flops {
        set total [expr {$total + [rise_arrival "[$flop getName]/CLK" $scene]}]
    }
    return [expr {$total / [llength $flops]}]
}

# Latest rising slew at a pin in one scene
proc rise_slew {pin_name scene} {
    with_output_to_variable text {report_slews -scenes $scene -digits 3 [get_pins $pin_name]}
    if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "macro clock: no slew at $pin_name in $scene: $text"
    }
    return $late
}

# Find a port's pin flops on its own clock and the nets that all their clock paths share
# A collar flop that drives a B_BIST pin from port A's clock would be timed against port B apart; the
# collars clock those from port B, so none is expected.
proc shared_clock_path {inst port root_name} {
    set common {}
    set own_flops {}
    foreach flop [pin_flops $inst $port] {
        if {[catch {clock_path [$flop findITerm CLK] $root_name} path]} {
            continue
        }
        lappend own_flops $flop
        if {[llength $own_flops] == 1} {
            set common $path
            continue
        }
        set shared {}
        foreach net $common {
            if {$net in $path} {
                lappend shared $net
            }
        }
        set common $shared
    }
    if {![llength $common]} {
        error "macro clock: no shared clock path for [$inst getName] port $port"
    }
    return [list $own_flops $common]
}

# Count the repeaters of a tap from the cell that drives a net to a point
proc tap_repeaters {net x y} {
    global macro_clock_span
    set block [ord::get_db_block]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x0 y0
            set length [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
            return [expr {max(1, int(ceil($length / $macro_clock_span)))}]
        }
    }
    return 1
}

# Build a port's tap: a buffer beside the tree cell that drives the tap net, and repeaters along the
# way to the macro clock pins so that their edge stays sharp
proc build_tap {name net load_net pin_location} {
    global macro_clock_buffer macro_clock_span
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_clock_buffer]
    set dbu [$block getDbUnitsPerMicron]
    set start {0 0}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set start [[$iterm getInst] getLocation]
        }
    }
    lassign $start x0 y0
    lassign $pin_location x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $macro_clock_span)))}]
    set cells {}
    set input $net
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set cell [odb::dbInst_create $block $master ${name}_tap$index]
        $cell setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
        $cell setPlacementStatus PLACED
        set kept [$input isDoNotTouch]
        $input setDoNotTouch 0
        [$cell findITerm A] connect $input
        $input setDoNotTouch $kept
        if {$index == $count - 1} {
            set output $load_net
        } else {
            set output [odb::dbNet_create $block ${name}_tap${index}_out]
            $output setSigType CLOCK
        }
        [$cell findITerm X] connect $output
        lappend cells $cell
        set input $output
    }
    return $cells
}

# Take a tap apart again
proc remove_tap {cells} {
    set source [[[lindex $cells 0] findITerm A] getNet]
    set kept [$source isDoNotTouch]
    $source setDoNotTouch 0
    foreach cell [lrange $cells 0 end-1] {
        set net [[$cell findITerm X] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy [lindex $cells end]
    $source setDoNotTouch $kept
}

# Hang each port's clock pins on its tree through buffers of their own
# The tap is the lowest net on the pin flops' shared clock path, at or below the port's root, that
# gives at least the offset in each scene named. Port A's root is its clock mux output, so the mux still stops and switches
# the macro and its pin flops together. Each tap is timed where it stands and moved up until the offset
# is reached or the root is.
proc tap_macro_clocks {roots targets} {
    global macro_clock_buffer_delay
    set scene [lindex [dict keys $targets] 0]
    set offset [dict get $targets $scene]
    set block [ord::get_db_block]
    set ports {}
    dict for {key value} $roots {
        lassign $key inst port
        lassign $value root_name iterms
        lassign [shared_clock_path $inst $port $root_name] flops common
        set flop_arrival [flop_arrival $flops $scene]

        set bbox [[lindex $iterms 0] getBBox]
        set choice [expr {[llength $common] - 1}]
        for {set index 0} {$index < [llength $common]} {incr index} {
            set net [lindex $common $index]
            set delay [expr {[tap_repeaters $net [$bbox xMin] [$bbox yMin]] * $macro_clock_buffer_delay}]
            if {$flop_arrival - [net_arrival $net $scene] - $delay >= $offset} {
                set choice $index
                break
            }
        }

        set name [string map {. _ [ _ ] _ \\ {}} "[$inst getName]_clk_[string tolower $port]"]
        set load_net [odb::dbNet_create $block ${name}_early]
        $load_net setSigType CLOCK
        foreach iterm $iterms {
            $iterm connect $load_net
        }
        set bbox [[lindex $iterms 0] getBBox]
        set location [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [$bbox yMax]]
        set cells [build_tap $name [lindex $common $choice] $load_net $location]
        lappend ports [list $inst $port $name $cells $common $choice $flops $load_net $location \
            "[$inst getName]/[[[lindex $iterms 0] getMTerm] getName]"]
    }

    # Time the taps where they stand and move short ones up
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set moved 0
        set next {}
        foreach item $ports {
            lassign $item inst port name cells common choice flops load_net location pin
            set short 0
            dict for {target_scene target} $targets {
                if {[flop_arrival $flops $target_scene] - [rise_arrival $pin $target_scene] < $target} {
                    set short 1
                }
            }
            if {$short && $choice < [llength $common] - 1} {
                incr choice
                remove_tap $cells
                set cells [build_tap $name [lindex $common $choice] $load_net $location]
                incr moved
            }
            lappend next [list $inst $port $name $cells $common $choice $flops $load_net $location $pin]
        }
        set ports $next
        if {!$moved} {
            break
        }
    }
    foreach item $ports {
        lassign $item inst port name cells common choice flops load_net location pin
        foreach cell $cells {
            $cell setDoNotTouch 1
            [[$cell findITerm X] getNet] setDoNotTouch 1
        }
        puts [format "macro clock: %s port %s, %d pin flops, tap %s, %d of %d levels up, %d buffers" \
            [$inst getName] $port [llength $flops] [[lindex $common $choice] getName] $choice \
            [expr {[llength $common] - 1}] [llength $cells]]
    }
}

# Report each port's offset against its own pin flops and its clock slew
proc report_macro_clocks {roots scenes} {
    dict for {key value} $roots {
        lassign $key inst port
        lassign $value root_name iterms
        set flops [lindex [shared_clock_path $inst $port $root_name] 0]
        set pin "[$inst getName]/[[[lindex $iterms 0] getMTerm] getName]"
        set line [format "macro clock: %-36s %s" [$inst getName] $port]
        foreach scene $scenes {
            set offset [expr {[flop_arrival $flops $scene] - [rise_arrival $pin $scene]}]
            append line [format "  %s %.3f/%.3f" $scene $offset [rise_slew $pin $scene]]
        }
        puts $line
    }
}
