# Global placement

# Start from the spare islands where the build places them first
set stage_input 3_pdn
if {[info exists ::env(PLACE_START)]} {
    set stage_input $::env(PLACE_START)
}
source flow/load.tcl
set_layout_rules
read_sdc constraints/func.sdc

pad_sparse_cells

# Place the cells, timing driven
# The placer's own repair stays off, so that each SRAM pin keeps its flop on the same net for the step
# below; repair follows in detailed placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# Put each SRAM pin flop beside its pin
# Read data leave a macro about 6.6 ns after its clock at the slow corner, against an 8.47 ns period, so
# the flop that takes them must sit at the pin. The flops that drive the macro's inputs go to their pins
# too. Detailed placement makes the places legal.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(($macro_keepout + 2.0) * $dbu)}]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
            set y [expr {[$box yMin] - $gap}]
        } else {
            set y [expr {[$box yMax] + $gap}]
        }
        foreach other [$net getITerms] {
            set flop [$other getInst]
            if {$flop eq $macro || ![string match sg13g2_sdf* [[$flop getMaster] getName]]} {
                continue
            }
            set name [[$other getMTerm] getName]
            if {([$iterm isOutputSignal] && $name eq "D") || ([$iterm isInputSignal] && $name eq "Q")} {
                $flop setLocation [expr {[$pin xMin] - [[$flop getMaster] getWidth] / 2}] \
                    [expr {$y - [[$flop getMaster] getHeight] / 2}]
                incr moved
            }
        }
    }
}
puts "global place: $moved SRAM pin flops moved to their pins"

estimate_parasitics -placement
report_design_area

save_stage 4_global_place
