# Pads of the functional and BIST modes

# Board edges and loads
set_input_transition 1.0 [all_inputs]
set_load 8.0 [get_ports {nand_io[*] nand_dqs nand_we_n nand_re_n nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
set_load 10.0 [get_ports {host_data[*] host_wready host_rvalid}]
set_load 10.0 [get_ports ring_sdo]

# Reset
# rst_n asserts asynchronously and is released through a synchronizer in each domain, so its path is
# bounded by one core period and has no hold check.
set_max_delay 8.474 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Host bus against clk_host at its pad
set host_inputs [get_ports {host_data[*] host_wvalid host_rready}]
set host_outputs [get_ports {host_data[*] host_wready host_rvalid}]
set_input_delay -clock clk_host -max 9.0 $host_inputs
set_input_delay -clock clk_host -min 2.0 $host_inputs
set_output_delay -clock clk_host -max 8.0 $host_outputs
set_output_delay -clock clk_host -min 0.0 $host_outputs

# NAND write data against the write DQS, both edges
set nand_data [get_ports {nand_io[*]}]
set_output_delay -clock nand_dqs_wr -max 2.0 $nand_data
set_output_delay -clock nand_dqs_wr -min -2.0 $nand_data
set_output_delay -clock nand_dqs_wr -clock_fall -max 2.0 -add_delay $nand_data
set_output_delay -clock nand_dqs_wr -clock_fall -min -2.0 -add_delay $nand_data

# Capture write data on the same cycle's strobe edge
# A DQ byte leaves on a clk_nand edge and DQS follows that same edge through the write line, so setup is
# checked against the same edge. Hold stays with the opposite edge, which launches the next byte. The
# testbench's die model fails any DQ change within 2.0 ns of a write DQS edge.
set_multicycle_path -setup 0 -rise_from [get_clocks clk_nand] -rise_to [get_clocks nand_dqs_wr]
set_multicycle_path -setup 0 -fall_from [get_clocks clk_nand] -fall_to [get_clocks nand_dqs_wr]

# Drop the DQ enable from the write window
# dq_oe_q rises at least two cycles before the first DQS edge of a burst and falls only after the
# postamble, so the enable never moves while the strobe toggles.
set_false_path -from [get_cells u_core.u_phy.dq_oe_q*] -to [get_clocks nand_dqs_wr]

# NAND read data against the read DQS, both edges
set_input_delay -clock nand_dqs_rd -max 1.0 $nand_data
set_input_delay -clock nand_dqs_rd -min -1.0 $nand_data
set_input_delay -clock nand_dqs_rd -clock_fall -max 1.0 -add_delay $nand_data
set_input_delay -clock nand_dqs_rd -clock_fall -min -1.0 -add_delay $nand_data

# Capture read data on the delayed edge that came with it
# The die sends each byte edge-aligned with a DQS edge, and the read line delays that same edge into the
# middle of the byte, so setup is checked against it. Hold stays with the next edge's byte. The FIFO's
# own pointer and storage flops, which also change on the falling edge, keep their single cycle. Every
# testbench run compares the read bytes, which its die model drives edge-aligned with DQS.
set_multicycle_path -setup 0 -rise_from [get_clocks nand_dqs_rd] -to [get_cells {u_core.u_phy.even_byte*}]
set_multicycle_path -setup 0 -fall_from [get_clocks nand_dqs_rd] -to [get_cells {u_core.u_phy.rx_mem*}]
set_multicycle_path -setup 1 -from [get_cells {u_core.u_phy.wr_bin* u_core.u_phy.rx_mem*}] \
    -to [get_cells {u_core.u_phy.rx_mem*}]

# NAND commands against CLK's rising edge
set nand_commands [get_ports {nand_re_n nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
set_output_delay -clock nand_ck -max 2.0 $nand_commands
set_output_delay -clock nand_ck -min -2.0 $nand_commands

# Command and address bytes against CLK's rising edge
# They leave on the falling edge of clk_nand, as the control pins do. Only write data leave on the rising
# edge, and the die takes those on DQS, never on CLK.
set_output_delay -clock nand_ck -max 2.0 -add_delay $nand_data
set_output_delay -clock nand_ck -min -2.0 -add_delay $nand_data
set_false_path -rise_from [get_clocks clk_nand] -to [get_clocks nand_ck]

# NAND ready/busy
# R/B_n is asynchronous to every clock and enters through a synchronizer on clk_nand, so its path is
# bounded by one NAND period and has no hold check.
set_max_delay 20.0 -from [get_ports {nand_rb_n[*]}]
set_false_path -hold -from [get_ports {nand_rb_n[*]}]

# Register ring against clk_ring at its pad
set ring_inputs [get_ports {ring_sdi ring_upd}]
set_input_delay -clock clk_ring -max 40.0 $ring_inputs
set_input_delay -clock clk_ring -min 0.0 $ring_inputs
set_output_delay -clock clk_ring -max 40.0 [get_ports ring_sdo]
set_output_delay -clock clk_ring -min 0.0 [get_ports ring_sdo]
