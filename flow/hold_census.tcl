# Census of the hold cells

source flow/config.tcl
set_thread_count $threads

# Pick the stage, its parasitics and the output
set stage 8_1_eco
if {[info exists ::env(CENSUS_STAGE)]} {
    set stage $::env(CENSUS_STAGE)
}
set views [file join [file dirname $build] views]
if {[info exists ::env(VIEWS_DIR)]} {
    set views $::env(VIEWS_DIR)
}
set out_file $build/hold_census.tsv
if {[info exists ::env(CENSUS_OUT)]} {
    set out_file $::env(CENSUS_OUT)
}
set out_root [file rootname $out_file]
file mkdir [file dirname $out_file]
set corners {slow fast}

# Read the layout and both corners
foreach lef $lefs {
    read_lef $lef
}
foreach lib [concat $slow_libs $fast_libs] {
    read_liberty $lib
}
read_db $build/$stage.odb
set block [ord::get_db_block]
puts "census: $build/$stage.odb"

# Read each corner's extracted wires
# The views hold one SPEF per corner, written from the final database. Fill adds no signal net, so
# the routed ECO's database takes them as they are. A corner without its file stops the census.
foreach corner $corners {
    set spef $views/${top}_$corner.spef
    if {![file exists $spef]} {
        error "census: no parasitics for the $corner corner at $spef"
    }
    read_spef -name $corner $spef
}

# Make a scene for each mode at each corner
# Each mode is read once for each corner, because the constraints pick the write strobe tap from the
# corner's role as sign-off sets it.
set scenes {}
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set ::SIGNOFF_ROLE $corner
        read_sdc -mode $scene constraints/$mode.sdc
        set_mode $scene
        set_propagated_clock [all_clocks]
        define_scene $scene -mode $scene -liberty [set ${corner}_libs] -spef $corner
        lappend scenes $scene
    }
}
unset ::SIGNOFF_ROLE
puts "census: scenes $scenes"

# Find the hold cells
proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}
set holds {}
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        lappend holds $inst
    }
}
puts "census: [llength $holds] hold cells"

# Name the pin of an iterm
proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk back to the head of each chain
# The head is the first hold cell of a chain, and its driver is the pin that the chain was cut from.
foreach inst $holds {
    set cell $inst
    set length 1
    set driver ""
    while {1} {
        set net ""
        foreach iterm [$cell getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            break
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            set bterms [$net getBTerms]
            if {[llength $bterms]} {
                set driver [[lindex $bterms 0] getName]
            }
            break
        }
        if {![is_hold [$source getInst]]} {
            set driver [iterm_name $source]
            break
        }
        set cell [$source getInst]
        incr length
    }
    set head([$inst getName]) [list [$cell getName] $length $driver]
}

# Walk forward to the pins where each chain ends
foreach inst $holds {
    set queue [list $inst]
    set ends {}
    while {[llength $queue]} {
        set cell [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$cell getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                if {[is_hold [$load getInst]]} {
                    lappend queue [$load getInst]
                } else {
                    lappend ends [iterm_name $load]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends [$bterm getName]
            }
        }
    }
    set chain_end([$inst getName]) [join $ends ,]
}

# Group the SRAM pins
proc sram_group {macro pin} {
    if {[string match RM_IHPSG13_1P* $macro]} {
        set kind "history bank"
    } else {
        set kind "buffer port [string index $pin 0]"
    }
    set port [regsub {\[[0-9]+\]$} [string range $pin 2 end] {}]
    switch -glob -- $port {
        BIST_* {
            set group "BIST pins"
        }
        ADDR {
            set group "address"
        }
        DIN - BM {
            set group "data and mask"
        }
        MEN - WEN - REN {
            set group "enables"
        }
        default {
            set group $port
        }
    }
    return "SRAM $kind, $group"
}

# Group the pin where a path ends
proc end_group {pin role} {
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set cell [get_cells -of_objects $pin]
    set macro [get_property $cell ref_name]
    set name [get_full_name $cell]
    set port [get_property [get_property $pin liberty_port] name]
    if {[string match RM_IHPSG13_* $macro]} {
        return [sram_group $macro $port]
    }
    if {$role eq "removal" || $role eq "recovery"} {
        return "reset (removal)"
    }
    if {$port eq "SCD" || $port eq "SCE"} {
        return "scan input"
    }
    if {$port eq "GATE"} {
        return "clock gate enable"
    }
    if {$port eq "D" && [regexp {\.stage(\\?\[[0-9]+\\?\])?\$} $name]} {
        return "synchronizer data pin"
    }
    if {$port eq "D"} {
        return "register data pin"
    }
    return "other ($macro/$port)"
}

# Name the unit of a register
# Generate indices are dropped, so the four buffers or the four banks form one unit, and the SRAM pin
# flops of a wrapper are named as such.
proc unit_of {name} {
    set parts [split [regsub -all {\\?\[[0-9]+\\?\]} $name {[]}] .]
    if {[lindex $parts 0] ne "u_core" || [llength $parts] < 3} {
        return [lindex $parts 0]
    }
    if {![string match g_* [lindex $parts 1]]} {
        return [lindex $parts 1]
    }
    set wrapper [join [lrange $parts 1 2] .]
    if {[llength $parts] > 4 && [string match u_* [lindex $parts 3]]} {
        return $wrapper.[lindex $parts 3]
    }
    return "$wrapper pin flops"
}

# Group the start of a path
# Ports go by bus and mode, because the mode sets their budget. In scan shift every domain's tree hangs
# on the clk_core pad, so a register that feeds a register is grouped by the trees at both ends. Other
# starts go by unit and clock.
proc start_group {pin mode launch capture finish} {
    if {[get_property $pin is_port]} {
        set port [get_full_name $pin]
        switch -glob -- $port {
            host_* {
                set bus "host bus inputs"
            }
            ring_* {
                set bus "ring inputs"
            }
            nand_* {
                set bus "NAND inputs"
            }
            default {
                set bus "$port input"
            }
        }
        return "$bus ($mode)"
    }
    if {$mode eq "scan_shift" && $launch ne $capture} {
        return "scan shift, $launch tree to $capture tree"
    }
    if {$mode eq "scan_shift" && ![string match SRAM* $finish]} {
        return "scan shift, within the $launch tree"
    }
    set unit [unit_of [get_full_name [get_cells -of_objects $pin]]]
    if {$mode eq "bist"} {
        return "$unit on $launch (bist)"
    }
    return "$unit on $launch"
}

# Sum the delay of the hold cells on a path
# The first sum takes every hold cell, the second only those of the given chain.
proc hold_delays {points chain} {
    global head
    set every 0.0
    set own 0.0
    set previous ""
    foreach point $points {
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[0-9]+)/X$} [get_full_name [get_property $point pin]] -> cell] && $previous ne ""} {
            set every [expr {$every + $arrival - $previous}]
            if {[lindex $head($cell) 0] eq $chain} {
                set own [expr {$own + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    return [list $every $own]
}

# Find the clock arrival at the register that launches a path
# The early arrival at its clock pin in the scene is the target clock delay of a setup check at the same
# register, since setup is checked on the early capture edge.
proc launch_latency {pin scene} {
    if {[get_property $pin is_port]} {
        return 0.0
    }
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input && !is_register_clock"]
    set ends [find_timing_paths -path_delay max -to $inputs -scenes $scene -group_path_count 1 \
        -endpoint_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [expr {[[lindex $ends 0] target_clk_delay] * 1e9}]
}

# Time the early paths through each hold cell in every scene
# A cell is counted where the slack without the hold cells on the path is lowest, over the worst paths
# through it in every scene, because that path is the one that the cells were added for. The slack
# without its own chain, taken over the same paths, tells whether the cell is still needed. Both leave
# the cells' load and slew aside.
set path_count 16
set need_margin $routed_hold_margin
set rows {}
set done 0
foreach inst $holds {
    set name [$inst getName]
    set output [get_pins $name/X]
    set chain [lindex $head($name) 0]
    set best ""
    set need_slack ""
    foreach scene $scenes {
        set ends [find_timing_paths -path_delay min -through $output -scenes $scene \
            -group_path_count $path_count -endpoint_path_count $path_count -unique_paths_to_endpoint]
        foreach end $ends {
            set slack [get_property $end slack]
            lassign [hold_delays [get_property $end points] $chain] padding own
            set bare [expr {$slack - $padding}]
            if {$best eq "" || $bare < [lindex $best 1]} {
                set best [list $scene $bare $slack $padding $own $end]
            }
            set alone [expr {$slack - $own}]
            if {$need_slack eq "" || $alone < $need_slack} {
                set need_slack $alone
            }
        }
    }
    lassign $head($name) root length driver
    set master [[$inst getMaster] getName]
    if {$best eq ""} {
        lappend rows [list $name $master $root $length $driver $chain_end($name) - - - - - - - untimed \
            - - - - - - untimed untimed]
        continue
    }
    lassign $best scene bare slack padding own end
    regexp {^(.*)_(slow|fast)$} $scene -> mode corner
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set launch [get_full_name [get_property $end startpoint_clock]]
    set capture [get_full_name [get_property $end endpoint_clock]]
    set finish [end_group $end_pin [$end check_role]]
    set launch_arrival [launch_latency $start_pin $scene]
    set skew -
    if {$launch_arrival ne ""} {
        set skew [format %.3f [expr {[$end target_clk_delay] * 1e9 - $launch_arrival}]]
    }
    set library [expr {[$end margin] * 1e9}]
    if {$need_slack < 0} {
        set need miss
    } elseif {$need_slack < $need_margin} {
        set need margin
    } else {
        set need spare
    }
    lappend rows [list $name $master $root $length $driver $chain_end($name) $mode $corner \
        [format %.3f $slack] [format %.3f $padding] [format %.3f $bare] [format %.3f $own] \
        [format %.3f $need_slack] $need $skew [format %.3f $library] \
        [get_full_name $start_pin] $launch [get_full_name $end_pin] $capture \
        [start_group $start_pin $mode $launch $capture $finish] $finish]
    incr done
    if {$done % 500 == 0} {
        puts "census: $done cells timed"
    }
}

# Write one row per hold cell
set out [open $out_file w]
puts $out [join {cell master chain_head chain_length driver chain_end mode corner slack hold_delay \
    slack_without chain_delay slack_without_chain need skew library_hold startpoint launch_clock endpoint \
    capture_clock start_group end_group} \t]
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "census: wrote $out_file"

# Count the cells by end group and start group
proc add_count {table key} {
    upvar $table counts
    if {![info exists counts($key)]} {
        set counts($key) 0
    }
    incr counts($key)
}
foreach row $rows {
    set start [lindex $row 20]
    set finish [lindex $row 21]
    add_count by_end [list $finish]
    add_count by_start [list $start]
    add_count by_pair [list $finish $start]
    add_count by_need [list $finish [lindex $row 13]]
}

# Write the summary tables
proc write_counts {channel title table separator} {
    upvar $table counts
    puts $channel "\n$title"
    set keys [lsort -command [list compare_counts counts] [array names counts]]
    foreach key $keys {
        puts $channel [format "%6d  %s" $counts($key) [join $key $separator]]
    }
}
proc compare_counts {table left right} {
    upvar 1 $table counts
    set order [expr {$counts($right) - $counts($left)}]
    if {$order == 0} {
        return [string compare $left $right]
    }
    return $order
}
set summary $out_root.summary.txt
set channel [open $summary w]
puts $channel "hold cells of $build/$stage.odb: [llength $rows]"
write_counts $channel "by end group" by_end ""
write_counts $channel "by start group" by_start ""
write_counts $channel "by end group <- start group" by_pair " <- "
write_counts $channel "by end group and need (slack without the own chain, miss: below 0, margin: below $need_margin ns)" by_need ": "
close $channel
puts "census: wrote $summary"

# Report a median chain of each pair in full
# The cell whose slack without hold cells is the median of its pair stands for it, on the path it was
# counted by.
set paths $out_root.paths.txt
close [open $paths w]
foreach pair [array names by_pair] {
    set members {}
    foreach row $rows {
        if {[list [lindex $row 21] [lindex $row 20]] eq $pair && [lindex $row 6] ne "-"} {
            lappend members $row
        }
    }
    if {![llength $members]} {
        continue
    }
    set members [lsort -real -index 10 $members]
    set row [lindex $members [expr {[llength $members] / 2}]]
    set channel [open $paths a]
    puts $channel "\n== [join $pair { <- }]: [llength $members] cells, median [lindex $row 0]"
    close $channel
    set from [get_ports -quiet [lindex $row 16]]
    if {![llength $from]} {
        set from [get_cells -of_objects [get_pins [lindex $row 16]]]
    }
    report_checks -path_delay min -from $from -through [get_pins [lindex $row 0]/X] -to [get_pins [lindex $row 18]] \
        -scenes [lindex $row 6]_[lindex $row 7] -format full_clock_expanded -fields {slew} -digits 3 >> $paths
}
puts "census: wrote $paths"
