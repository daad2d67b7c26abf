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

# NAND read data against the read DQS, both edges
set_input_delay -clock nand_dqs_rd -max 1.0 $nand_data
set_input_delay -clock nand_dqs_rd -min -1.0 $nand_data
set_input_delay -clock nand_dqs_rd -clock_fall -max 1.0 -add_delay $nand_data
set_input_delay -clock nand_dqs_rd -clock_fall -min -1.0 -add_delay $nand_data

# NAND commands against CLK's rising edge
set nand_commands [get_ports {nand_re_n nand_cle nand_ale nand_wp_n nand_ce_n[*]}]
set_output_delay -clock nand_ck -max 2.0 $nand_commands
set_output_delay -clock nand_ck -min -2.0 $nand_commands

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
