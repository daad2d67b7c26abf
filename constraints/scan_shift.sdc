# Scan shift mode

# Put every domain on the clk_core pad
# test_mode switches every clock mux to clk_core and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# Shift the chains
# scan_en selects the scan data input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Leave the functional data inputs of the scan flops untimed
# Every scan flop's next state is SCE ? SCD : D in the kit's Liberty, and scan_en holds SCE at 1 through
# its buffer tree here, so nothing that reaches D is captured while the chains shift. The kit's checks on
# D carry no condition on SCE, and without this the skew between the domain trees in shift would pad
# functional paths for hold. The synthesized netlist has no scan flops yet.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdfrbp*" *]
if {[llength $scan_flops]} {
    set_disable_timing -from CLK -to D $scan_flops
}

# Shift clock
create_clock -name clk_core -period 50.0 [get_ports clk_core]

# Name the domains behind their test clock muxes
# In test mode each mux passes the clk_core pad, so these clocks are clk_core itself under the names of
# the domains they reach.
create_generated_clock -name clk_nand -source [get_ports clk_core] -divide_by 1 \
    [get_pins u_core.u_clkrst.u_mux_nand.u_mux/X]
create_generated_clock -name clk_host -source [get_ports clk_core] -divide_by 1 \
    [get_pins u_core.u_clkrst.u_mux_host.u_mux/X]
create_generated_clock -name clk_ring -source [get_ports clk_core] -divide_by 1 \
    [get_pins u_core.u_clkrst.u_mux_ring.u_mux/X]

# Drop the write strobe gate's enable
# test_mode holds the DQS pad's data input low, so the gated write strobe reaches nothing while the
# chains shift, and its gate's enable, a scan flop here, needs no check against the delayed clock.
set_false_path -to [get_pins u_core.u_phy.u_dqs_gate.u_icg/GATE]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Board edges and loads
set_input_transition 1.0 [all_inputs]
set_load 8.0 [get_ports {nand_io[*] nand_dqs nand_we_n nand_re_n nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
set_load 10.0 [get_ports {host_data[*] host_wready host_rvalid}]
set_load 10.0 [get_ports ring_sdo]

# Reset
# In test mode rst_n reaches the flops directly and is held high while shifting, so its path is bounded by
# one shift period and has no hold check.
set_max_delay 50.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Host bus against the shift clock at its pad
# The scan inputs and outputs are host data pads, so the host budgets hold here too.
set host_inputs [get_ports {host_data[*] host_wvalid host_rready}]
set host_outputs [get_ports {host_data[*] host_wready host_rvalid}]
set_input_delay -clock clk_core -max 9.0 $host_inputs
set_input_delay -clock clk_core -min 2.0 $host_inputs
set_output_delay -clock clk_core -max 8.0 $host_outputs
set_output_delay -clock clk_core -min 0.0 $host_outputs

# Hold the idle NAND bus
# test_mode turns the NAND data and strobe drivers off, and the dies leave the bus alone while their
# CE_n are high, so these pins carry no event while the chains shift.
set_case_analysis 0 [get_ports {nand_io[*] nand_dqs}]

# Idle NAND and ring inputs
# Nothing reads these inputs while the chains shift, so their paths are bounded by one shift period as
# those of asynchronous pins, with no hold check.
set idle_inputs [get_ports {nand_rb_n[*] ring_sdi ring_upd}]
set_max_delay 50.0 -from $idle_inputs
set_false_path -hold -from $idle_inputs
