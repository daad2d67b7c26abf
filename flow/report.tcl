# Placed timing and utilization of one mode

set stage_input 6_detail_place
source flow/load.tcl
set_layout_rules
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
read_sdc constraints/$mode.sdc
estimate_parasitics -placement
set report $build/report_$mode.txt
puts "report: $mode mode at the slow corner, ideal clocks, placement parasitics"

# Report the worst path of each clock
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 1 -digits 3 >> $report
report_tns
report_tns >> $report

# Report the SRAM paths
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input"]
puts "report: SRAM read paths"
report_checks -path_delay max -from $sram_outputs -format end -endpoint_path_count 1
report_checks -path_delay max -from $sram_outputs -digits 3 >> $report
puts "report: SRAM write and address paths"
report_checks -path_delay max -to $sram_inputs -format end -endpoint_path_count 1
report_checks -path_delay max -to $sram_inputs -digits 3 >> $report

# Report the NAND write window against the strobe at its bond pad
# The timer finds no clock path into a bidirectional port, so the write strobe of the constraints has no
# latency. A copy of it on the bond pad's pin, which the same net reaches, times the write data here.
if {$mode ne "scan_shift"} {
    set bond {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports nand_dqs]]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "bondpad_70x70"} {
            lappend bond $pin
        }
    }
    create_generated_clock -name nand_dqs_wr_pad -source [get_ports clk_nand] -master_clock clk_nand \
        -divide_by 1 -add $bond
    set nand_data [get_ports {nand_io[*]}]
    set_output_delay -clock nand_dqs_wr_pad -max 2.0 -add_delay $nand_data
    set_output_delay -clock nand_dqs_wr_pad -min -2.0 -add_delay $nand_data
    set_output_delay -clock nand_dqs_wr_pad -clock_fall -max 2.0 -add_delay $nand_data
    set_output_delay -clock nand_dqs_wr_pad -clock_fall -min -2.0 -add_delay $nand_data
    set_propagated_clock [get_clocks {clk_nand nand_ck nand_dqs_wr_pad nand_dqs_rd}]
    puts "report: NAND windows with propagated clocks"
    foreach group {nand_ck nand_dqs_wr_pad nand_dqs_rd} {
        foreach delay {max min} {
            report_checks -path_delay $delay -path_group $group -format end
            report_checks -path_delay $delay -path_group $group -digits 3 -format full_clock_expanded >> $report
        }
    }
}

# Report the utilization and the checks of the constraints
report_design_area
report_design_area >> $report
check_setup -verbose >> $report
puts "report: wrote $report"
