# Repair and detailed placement

set stage_input 5_scan_stitch
source flow/load.tcl
set_layout_rules
read_sdc constraints/func.sdc

# Buffer long and wide nets, the scan enable among them
estimate_parasitics -placement
repair_design

# Legalize
pad_sparse_cells
detailed_placement
check_placement
report_design_area

save_stage 6_detail_place
