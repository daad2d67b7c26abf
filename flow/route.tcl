# Global and detailed routing

set stage_input 7_cts
source flow/load.tcl
source flow/scenes.tcl
set_layout_rules
define_mode_scenes 1

# Route globally
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/8_congestion.rpt -critical_nets_percentage 10 -allow_congestion
estimate_parasitics -global_routing
report_scenes $build/8_global_route.rpt

# Repair antennas on the global routes
# Each new diode is legalized and its nets routed again before the detailed router starts.
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental
check_placement

# Route in detail on Metal1 to Metal5
detailed_route -top_routing_layer $route_top_layer -output_drc $build/8_route_drc.rpt -droute_end_iter 64
set antennas [check_antennas -report_file $build/8_antenna.rpt]
puts "route: $antennas antenna violations"
set wiring [check_wiring]
puts "route: $wiring wiring faults"

save_stage 8_route
