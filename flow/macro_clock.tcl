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

# Build a port's tap: a buffer beside the tree cell that drives the tap net, and repeaters along the
# way to the macro clock pins so that their edge stays sharp
proc build_tap {name net load_net pin_location {buffer ""} {span ""}} {
    global macro_clock_buffer macro_clock_span
    if {$buffer eq ""} {
        set buffer $macro_clock_buffer
        set span $macro_clock_span
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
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
    set count [expr {max(1, int(ceil($length / $span)))}]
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

        set choice [expr {[llength $common] - 1}]
        for {set index 0} {$index < [llength $common]} {incr index} {
            set arrival [net_arrival [lindex $common $index] $scene]
            if {$flop_arrival - $arrival - $macro_clock_buffer_delay >= $offset} {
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
    for {set round 0} {$round < 6} {incr round} {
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

# Follow a clock pin back through buffers to the clock's source
proc source_path {iterm} {
    set path {}
    while {1} {
        set net [$iterm getNet]
        lappend path $net
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return $path
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$cell getMaster] getName]]} {
            return $path
        }
        set iterm [$cell findITerm A]
    }
}

# Move clock pins onto a tap of their tree that brings one of them to a target arrival
# The tap starts from the net on the pins' own clock path that comes closest with one buffer, and is
# stepped up or down the tree while that comes closer. These taps reach across the core to the clock
# muxes, so they take stronger buffers at a longer span than the macro taps.
proc hang_clock_pins {name pins pin_name target scene} {
    global macro_clock_buffer_delay macro_clock_trunk_buffer macro_clock_trunk_span
    set block [ord::get_db_block]
    set before [rise_arrival $pin_name $scene]
    if {abs($before - $target) <= $macro_clock_buffer_delay / 2.0} {
        puts [format "macro clock: %s at %.3f ns, target %.3f, left on its net" $pin_name $before $target]
        return
    }
    set path [source_path [lindex $pins 0]]
    set choice 0
    set best ""
    for {set index 0} {$index < [llength $path]} {incr index} {
        set error [expr {abs([net_arrival [lindex $path $index] $scene] + $macro_clock_buffer_delay - $target)}]
        if {$best eq "" || $error < $best} {
            set best $error
            set choice $index
        }
    }
    set load_net [odb::dbNet_create $block ${name}_early]
    $load_net setSigType CLOCK
    foreach iterm $pins {
        set cell [$iterm getInst]
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $iterm disconnect
        $iterm connect $load_net
        $cell setDoNotTouch $kept
    }
    set location [[[lindex $pins 0] getInst] getLocation]
    set cells [build_tap $name [lindex $path $choice] $load_net $location $macro_clock_trunk_buffer \
        $macro_clock_trunk_span]
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set error [expr {[rise_arrival $pin_name $scene] - $target}]
        set next [expr {$choice + ($error > 0 ? 1 : -1)}]
        if {$next < 0 || $next >= [llength $path]} {
            break
        }
        set step [expr {abs([net_arrival [lindex $path $next] $scene] - [net_arrival [lindex $path $choice] $scene])}]
        if {abs($error) <= $step / 2.0} {
            break
        }
        remove_tap $cells
        set choice $next
        set cells [build_tap $name [lindex $path $choice] $load_net $location $macro_clock_trunk_buffer \
            $macro_clock_trunk_span]
    }
    foreach cell $cells {
        $cell setDoNotTouch 1
        [[$cell findITerm X] getNet] setDoNotTouch 1
    }
    puts [format "macro clock: %s at %.3f ns, was %.3f, target %.3f, tap %s, %d buffers" $pin_name \
        [rise_arrival $pin_name $scene] $before $target [[lindex $path $choice] getName] [llength $cells]]
}

# Lengthen each port A branch behind its clock mux and hang the mux's inputs earlier by as much
# The branch from the mux to the port A registers is the most that port A's macro pins, taken off at the
# mux, can gain on their pin flops, and on the placed trees it fell short of the offset. Buffers at the
# mux output make the branch longer, one at a time until it holds the offset and a tap buffer at each
# corner. The clk_nand gate is then hung higher on its tree until the port A registers are back at their
# latency in func, and the clk_core gate and test mux input until port A meets port B's pin flops in bist
# and scan shift, where port A's clk_core input would otherwise sit 1.2 to 2 ns behind the rest of
# clk_core.
proc balance_port_a {targets} {
    global macro_clock_branch_buffer macro_clock_branch_limit macro_clock_buffer_delay macro_clock_span
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $macro_clock_branch_buffer]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm B_CLK] eq "NULL"} {
            continue
        }
        set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
        set gates {}
        foreach side {0 1} {
            set gate [$block findInst $wrapper.u_clk_a.u_gate_$side.u_icg]
            if {$gate eq "NULL"} {
                error "macro clock: no port A clock gate $side in $wrapper"
            }
            lappend gates $gate
        }
        set test [$block findInst $wrapper.u_clk_a.u_test.u_mux]
        set test_pin "[$test getName]/X"
        set port_a [pin_flops $inst A]
        set func_latency [flop_arrival $port_a func_slow]

        # Count the tap's repeaters on the way from the mux to the macro
        lassign [$test getLocation] x0 y0
        set bbox [[$inst findITerm A_CLK] getBBox]
        set length [expr {(abs([$bbox xMin] - $x0) + abs([$bbox yMin] - $y0)) / double([$block getDbUnitsPerMicron])}]
        set tap_delay [expr {max(1, int(ceil($length / $macro_clock_span))) * $macro_clock_buffer_delay}]

        # Chain buffers behind the mux until the branch is long enough
        set mux_net [[$test findITerm X] getNet]
        set name [string map {. _ [ _ ] _ \\ {}} "${wrapper}_clk_a"]
        set cells {}
        while {1} {
            set short 0
            dict for {scene target} $targets {
                set branch [expr {[flop_arrival $port_a $scene] - [rise_arrival $test_pin $scene]}]
                set delay [expr {$scene eq "func_fast" ? $tap_delay / 2.3 : $tap_delay}]
                if {$branch < $target + $delay} {
                    set short 1
                }
            }
            if {!$short || [llength $cells] >= $macro_clock_branch_limit} {
                break
            }
            set loads {}
            foreach iterm [$mux_net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            set cell [odb::dbInst_create $block $master ${name}_branch[llength $cells]]
            $cell setLocation {*}[$test getLocation]
            $cell setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_branch[llength $cells]_out]
            $output setSigType CLOCK
            foreach iterm $loads {
                set load [$iterm getInst]
                set kept [$load isDoNotTouch]
                $load setDoNotTouch 0
                set net_kept [$mux_net isDoNotTouch]
                $mux_net setDoNotTouch 0
                $iterm disconnect
                $iterm connect $output
                $mux_net setDoNotTouch $net_kept
                $load setDoNotTouch $kept
            }
            [$cell findITerm A] connect $mux_net
            [$cell findITerm X] connect $output
            $cell setDoNotTouch 1
            $output setDoNotTouch 1
            lappend cells $cell
            estimate_parasitics -placement
        }
        puts [format "macro clock: %s port A branch lengthened by %d buffers, %.0f um from the mux to the macro" \
            $wrapper [llength $cells] $length]

        # Hang the clk_nand gate back to the func latency
        set gate_pin "[[lindex $gates 0] getName]/CLK"
        set behind [expr {[flop_arrival $port_a func_slow] - [rise_arrival $gate_pin func_slow]}]
        hang_clock_pins ${name}_nand [list [[lindex $gates 0] findITerm CLK]] $gate_pin \
            [expr {$func_latency - $behind}] func_slow

        # Hang the clk_core gate and test mux input to port B's latency
        set gate_pin "[[lindex $gates 1] getName]/CLK"
        set behind [expr {[flop_arrival $port_a bist_slow] - [rise_arrival $gate_pin bist_slow]}]
        hang_clock_pins ${name}_core [list [[lindex $gates 1] findITerm CLK] [$test findITerm A1]] $gate_pin \
            [expr {[flop_arrival [pin_flops $inst B] bist_slow] - $behind}] bist_slow
        puts [format "macro clock: %s port A registers at %.3f ns in func (was %.3f), %.3f in bist" $wrapper \
            [flop_arrival $port_a func_slow] $func_latency [flop_arrival $port_a bist_slow]]
    }
}
