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
