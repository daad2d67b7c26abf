# Final database, netlist and routed timing

set stage_input 9_fill
source flow/load.tcl
source flow/scenes.tcl
set_layout_rules

# Check the routed database once more
set faults [check_wiring]
puts "final: $faults wiring faults"
drt::check_drc -output_file $build/10_final_drc.rpt

# Rename the cells that share a name with a net
# The scan output gates are named after the nets they drive, which a Verilog reader refuses.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_gate
    }
}

# Narrow the ring's outer TopMetal2 wire on its inner side
# The ring's north and south sides are two TopMetal2 wires the core's width long, drawn 10 um wide and
# ring_spacing apart by the power grid stage, and rule TM2.bR wants ring_top2_space between them. The
# outer wire loses that much on its inner side here, after routing, and nothing else changes: the
# layout tool's repair steps move cells with the supply rails' sag in view, so a narrower wire in the
# grid stage would have moved cells and wires, and a wider gap there would have moved the vias that
# the fill keeps clear of. The vias on the wire keep their 10 um TopMetal2 pads, which stand into the
# gap over a via's length (6 or 10 um, far under the rule's 50 um run), and so do the pad stubs that
# end on it. A database whose gap is wide enough, as an ECO's start, is left as it is.
proc narrow_ring_top2 {} {
    global ring_top2_space
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set top2 [[[ord::get_db] getTech] findLayer TopMetal2]
    set space [expr {round($ring_top2_space * $dbu)}]
    foreach side {north south} {
        set boxes {}
        foreach net {VDD VSS} {
            foreach swire [[$block findNet $net] getSWires] {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING" || [$sbox getTechLayer] ne $top2
                        || [$sbox getDX] <= [$sbox getDY]} {
                        continue
                    }
                    if {$side eq "north" && [$sbox yMin] > [$core yMax]} {
                        lappend boxes [list [expr {[$sbox yMin] - [$core yMax]}] $swire $sbox]
                    } elseif {$side eq "south" && [$sbox yMax] < [$core yMin]} {
                        lappend boxes [list [expr {[$core yMin] - [$sbox yMax]}] $swire $sbox]
                    }
                }
            }
        }
        if {[llength $boxes] != 2} {
            error "expected one TopMetal2 ring wire of each net on the $side side, found [llength $boxes]"
        }
        lassign [lsort -integer -index 0 $boxes] inner outer
        set inner_box [lindex $inner 2]
        lassign [lrange $outer 1 2] swire box
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {$side eq "north"} {
            set gap [expr {$y1 - [$inner_box yMax]}]
            set y1 [expr {$y1 + max(0, $space - $gap)}]
        } else {
            set gap [expr {[$inner_box yMin] - $y2}]
            set y2 [expr {$y2 - max(0, $space - $gap)}]
        }
        if {$gap >= $space} {
            puts [format "final: %s TopMetal2 ring wires already %.2f um apart" $side [expr {double($gap) / $dbu}]]
            continue
        }
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $top2 $x1 $y1 $x2 $y2 RING
        puts [format "final: %s TopMetal2 ring wire of %s narrowed to %.2f um, %.2f um from that of %s" $side \
            [[$swire getNet] getName] [expr {double($y2 - $y1) / $dbu}] [expr {double($space) / $dbu}] \
            [[[lindex $inner 1] getNet] getName]]
    }
}
narrow_ring_top2

# Write the database, DEF and netlist
# Extraction drops the router's patches, so the database is written before it.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_70x70 sg13g2_Filler* sg13g2_Corner} $build/final.v
puts "final: wrote $build/final.def and $build/final.v"

# Time every mode and corner on extracted wires
# The NAND strobe windows stay in, so this report shows them as sign-off will.
define_mode_scenes 1

# Bring the extracted wires to the timer through a SPEF file
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_scenes $build/10_final.rpt
report_design_area
