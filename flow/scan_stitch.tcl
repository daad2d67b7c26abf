# Scan chain stitching

set stage_input 4_global_place
source flow/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the core side of a pad by its port
proc pad_pin {port pin} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            return [$inst findITerm $pin]
        }
    }
    error "no pad on port $port"
}

# Give an open output pin a net of its own
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set scan_enable [net_of [pad_pin scan_en p2c] scan_enable]
set test_mode [net_of [pad_pin test_mode p2c] test_mode_core]

# Collect the scan flops with their places, spares left off the chains
set masters {}
foreach {plain scan} $scan_cells {
    lappend masters $scan
}
set flops {}
foreach inst [$block getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
        continue
    }
    if {[[$inst getMaster] getName] in $masters} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# Order them in a serpentine over bands of the core
set core [$block getCoreArea]
set bottom [expr {double([$core yMin]) / $dbu}]
set bands [dict create]
foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {int(($y - $bottom) / $scan_row_pitch)}] $flop
}
set order {}
foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -real -index 1 $direction [dict get $bands $band]] {
        lappend order [lindex $flop 0]
    }
}

# Cut the order into chains of equal length
set count [llength $order]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    lappend chains [lrange $order $first $last]
}

# End no chain on the first stage of a synchronizer
# Its output would then also drive the scan output, which a synchronizer's first stage must not do.
proc is_first_stage {inst} {
    global scan_no_end
    foreach pattern $scan_no_end {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}
set chains [lmap chain $chains {
    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [is_first_stage [lindex $chain $end]]} {
        incr end -1
    }
    concat [lrange $chain 0 $end-1] [lrange $chain $end+1 end] [list [lindex $chain $end]]
}]

# Stitch each chain from host_data[k] to host_data[k+4]
# In test mode the pad's functional output is held low, so the chain's end is ORed in under test_mode.
set a21o [[ord::get_db] findMaster sg13g2_a21o_1]
set chain 0
foreach flops $chains {
    set data [net_of [pad_pin host_data\[$chain\] p2c] scan_in_$chain]
    foreach inst $flops {
        connect_pin [$inst findITerm SCE] $scan_enable
        connect_pin [$inst findITerm SCD] $data
        set data [net_of [$inst findITerm Q] [$inst getName]_scan]
    }

    set pad_input [pad_pin host_data\[[expr {$chain + 4}]\] c2p]
    set functional [$pad_input getNet]
    $pad_input disconnect
    set gate [odb::dbInst_create $block $a21o u_scan_out_$chain]
    set out [odb::dbNet_create $block scan_out_$chain]
    [$gate findITerm A1] connect $test_mode
    [$gate findITerm A2] connect $data
    [$gate findITerm B1] connect $functional
    [$gate findITerm X] connect $out
    $pad_input connect $out

    # Put the gate beside its pad, 10 um inside the core edge that faces it; detailed placement makes it
    # legal
    set pad_box [[$pad_input getInst] getBBox]
    set inside [expr {10 * $dbu}]
    set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
    set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin] + $inside), [$core xMax] - $inside)}]
    set y [expr {min(max($y, [$core yMin] + $inside), [$core yMax] - $inside)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts "scan stitch: chain $chain has [llength $flops] flops, ending at [[lindex $flops end] getName]"
    incr chain
}

# Join the new gates to the supplies
global_connect

save_stage 5_scan_stitch
