# Repair of the routed database

set stage_input 8_route
source flow/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the router's markers
proc read_markers {file} {
    set markers {}
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {violation type: (.*)} $line -> type]} {
            set sources {}
        } elseif {[regexp {srcs: (.*)} $line -> text]} {
            set sources [regexp -all -inline {net:[^ ]+} $text]
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
            lappend markers [list [string trim $type] $sources $x1 $y1 $x2 $y2 $layer]
        }
    }
    close $in
    return $markers
}
drt::check_drc -output_file $build/8_1_eco_before.rpt
set markers [read_markers $build/8_1_eco_before.rpt]
puts "eco: [llength $markers] router markers"

# Find the vias of a net that touch a box
proc vias_in {net x1 y1 x2 y2} {
    set found {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] && [$sbox xMin] <= $x2 && [$sbox xMax] >= $x1 && [$sbox yMin] <= $y2 && [$sbox yMax] >= $y1} {
                lappend found $sbox
            }
        }
    }
    return $found
}

# Mend the markers between shapes of one supply net
# The direct stubs from the supply pads end a little short of, or on top of, the straps and rings that
# they meet. A gap narrower than the spacing rule is filled with the net's own metal, and where two via
# arrays of the net overlap, the later one goes, because the metal of both still overlaps.
set mended 0
set removed {}
foreach marker $markers {
    lassign $marker type sources x1 y1 x2 y2 layer_name
    if {[llength $sources] != 1} {
        continue
    }
    set net [$block findNet [string range [lindex $sources 0] 4 end]]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    set layer [$tech findLayer $layer_name]
    if {$type eq "Metal Spacing" && [$layer getType] eq "ROUTING"} {
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $layer {*}$box STRIPE
        incr mended
    } elseif {$type eq "Cut Short" && [$layer getType] eq "CUT"} {
        set vias [vias_in $net {*}$box]
        foreach via [lrange $vias 1 end] {
            if {$via ni $removed} {
                lappend removed $via
            }
        }
    }
}
foreach via $removed {
    odb::dbSBox_destroy $via
}
puts "eco: $mended gaps filled, [llength $removed] overlapping via arrays removed"

# Time every mode and corner on extracted wires at the corner's RC
# Sign-off times the slow corner with 11% more wire resistance and capacitance than nominal and the fast
# one with 11% less. On nominal wires the routed ECO left a scan input 13 ps short of hold at the slow
# corner, behind the 4.1 ns clk_core tree, so each corner is timed on its own scaled copy.
source flow/scenes.tcl
source flow/parasitics.tcl
set_layout_rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/8_1_eco.spef
foreach corner {slow fast} {
    write_corner_spef $build/8_1_eco.spef $build/8_1_eco_$corner.spef $corner
    read_spef -name $corner $build/8_1_eco_$corner.spef
}
define_mode_scenes 1 {slow slow fast fast}
exclude_nand_windows
report_scenes $build/8_1_eco_before_timing.rpt

# Repair the slews, setup and hold misses that the routed wires brought
# Some routes detour far past their estimates, and the routed clock trees came out faster than theirs,
# mostly on the port A branches behind the buffer clock muxes, so ends that met hold after the tree
# miss it now. As after the tree, hold is padded only at ends under the margin. The new buffers are placed
# and routed, and the wires of every other net stay.
global_route -start_incremental
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only
detailed_placement
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -output_drc $build/8_1_eco_route.rpt

# Count what is left
drt::check_drc -output_file $build/8_1_eco.rpt
puts "eco: [llength [read_markers $build/8_1_eco.rpt]] router markers left"
set antennas [check_antennas -report_file $build/8_1_eco_antenna.rpt]
puts "eco: $antennas antenna violations"

save_stage 8_1_eco
