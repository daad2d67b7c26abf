# Clock trees and timing repair

set stage_input 6_detail_place
source flow/load.tcl
source flow/scenes.tcl
set_layout_rules

# Build the trees on the functional clocks
# A tree built in the shift mode, where every domain hangs on the clk_core pad, balanced the domains for
# shift but took 27 levels and 4.5 ns of latency, and the derates on that depth cost 5,305 hold cells
# against 4,067 for this one (r11).
read_sdc constraints/func.sdc

# Keep the hand-placed clock cells
# The strobe delay lines, clock muxes and clock gates are instantiated by name, and their delays are the
# function, so the tree builder must neither size nor copy them.
set clock_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate* || ref_name =~ sg13g2_slgcp* || ref_name =~ sg13g2_mux2*" \
    {u_core.u_phy.* u_core.u_clkrst.* u_core.*.u_clk_a.*}]
puts "cts: [llength $clock_cells] clock cells kept"
set_dont_touch $clock_cells

# Release the NAND PHY's region
# The region held the PHY's cells at their pads through placement. The tree builder puts no buffer into a
# region whose group does not hold it, so the PHY's leaf buffers sat 90 to 330 um away beyond the buffer
# row, with 0.37 ns clock edges at the slow corner. The cells are placed by now, so the region goes.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Take the macro clock pins off the trees
source flow/macro_clock.tcl
set macro_roots [detach_macro_clocks]

# Build the trees
# Port A of each buffer hangs on clk_nand here, through its clock mux, and the read strobe's tree starts
# behind its delay line.
estimate_parasitics -placement
set_cts_config -buf_list $cts_buffers
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance -max_skew $cts_max_skew -no_gate_clones -apply_ndr root_only
set_propagated_clock [all_clocks]

# Reorder the scan chains along the built trees
source flow/scan_reorder.tcl
reorder_scan_chains

estimate_parasitics -placement
report_clock_latency
report_clock_skew

# Time every mode and corner on the built trees
set ::clock_tree_built 1
define_mode_scenes 1
estimate_parasitics -placement

# Hang the macro clock pins on the trees ahead of their pin flops
# No repair may size, move or buffer the taps, so the offset stays through every later stage.
balance_port_a $macro_clock_offset
tap_macro_clocks $macro_roots $macro_clock_offset
estimate_parasitics -placement
report_macro_clocks $macro_roots {func_slow func_fast bist_slow bist_fast}
report_scenes $build/7_cts_before.rpt

# Repair slews, then setup and hold over every scene
# Hold repair pads only the ends under the margin. Without -hold_missed_only it also kept time in hand at
# ends that already met it, mostly side branches of paths that it was mending, and 627 of release 1.0's
# 850 hold cells on functional paths and ports left 0.1 ns or more of hold without them.
exclude_nand_windows
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
pad_sparse_cells
detailed_placement
check_placement
estimate_parasitics -placement
report_scenes $build/7_cts.rpt
report_design_area

save_stage 7_cts
