# Filler cells

set stage_input 8_1_eco
source flow/load.tcl

# Fill the gaps of every row
filler_placement $filler_cells
global_connect
check_placement
report_design_area

save_stage 9_fill
