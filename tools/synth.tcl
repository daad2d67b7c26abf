# Synthesis of the chip

set netlist [lindex $argv 0]
set sources [lrange $argv 1 end]
set reports [file dirname $netlist]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set history_macro RM_IHPSG13_1P_512x64_c2_bm_bist
if {[info exists env(HISTORY_MACRO)] && $env(HISTORY_MACRO) ne ""} {
    set history_macro $env(HISTORY_MACRO)
}

# Read the slow libraries, macros last
# Cells and pads come from the flow platform's copy of the kit, as in layout and sign-off.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${history_macro}_slow_1p08V_125C.lib

# Read the layout views for wire estimates
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/$history_macro.lef

# Bar pads, scan flops and cells the layout avoids
# Pads would otherwise serve as buffers, and scan flops are swapped in after the floorplan.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1
              sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate*}

# Keep registers as written, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
read_rtl -top oatmeal_chip $sources

# Read the functional constraints
read_sdc constraints/func.sdc

# Synthesize
set_thread_count 4
synthesize -effort high
report_results
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt

# Write the netlist
write_netlist $netlist
