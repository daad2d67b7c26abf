# Clock trees and timing repair

set stage_input 6_detail_place
source flow/load.tcl
source flow/scenes.tcl
set_layout_rules
read_sdc constraints/func.sdc

# Keep the hand-placed clock cells
# The strobe delay lines, clock muxes and clock gates are instantiated by name, and their delays are the
# function, so the tree builder must neither size nor copy them.
set clock_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate* || ref_name =~ sg13g2_slgcp* || ref_name =~ sg13g2_mux2*" \
    {u_core.u_phy.* u_core.u_clkrst.* u_core.*.u_clk_a.*}]
puts "cts: [llength $clock_cells] clock cells kept"
set_dont_touch $clock_cells

# Build the trees of every clock in the functional mode
# Port A of each buffer hangs on clk_nand here, through its clock mux, and the read strobe's tree starts
# behind its delay line.
estimate_parasitics -placement
set_cts_config -buf_list $cts_buffers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew -no_gate_clones -apply_ndr root_only
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Time every mode and corner on the built trees
set ::clock_tree_built 1
define_mode_scenes 1
estimate_parasitics -placement
report_scenes $build/7_cts_before.rpt

# Repair slews, then setup and hold over every scene
exclude_nand_windows
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
pad_sparse_cells
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes $build/7_cts.rpt
report_design_area

save_stage 7_cts
