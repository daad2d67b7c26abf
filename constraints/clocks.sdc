# Clocks of the functional and BIST modes

# Pad clocks
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_nand -period 20.0 [get_ports clk_nand]
create_clock -name clk_host -period 20.0 [get_ports clk_host]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# NAND strobes
# CLK and the write DQS are forwarded from clk_nand and leave on their own pads, so their data is timed
# against the clock at that pad. The read DQS comes from the die with the data, edge-aligned. Note that
# the timer finds no clock path into the bidirectional DQS port, so the write strobe has no latency here
# and the layout's report times the write data against a copy of it on the DQS bond pad.
create_generated_clock -name nand_ck -source [get_ports clk_nand] -master_clock clk_nand -divide_by 1 \
    [get_ports nand_we_n]
create_clock -name nand_dqs_rd -period 20.0 [get_ports nand_dqs]
create_generated_clock -name nand_dqs_wr -source [get_ports clk_nand] -master_clock clk_nand -divide_by 1 \
    -add [get_ports nand_dqs]

# Keep the write strobe out of the read capture
# Both strobes share the DQS pad, and only the read strobe from the die clocks the capture flops.
set_sense -type clock -stop_propagation -clocks [get_clocks nand_dqs_wr] [get_pins u_pad_nand_dqs.u_cell/p2c]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Crossings into clk_core
# Every crossing is a synchronizer, a Gray-coded FIFO pointer or a handshake, so its path is bounded by
# one core period and its hold check is dropped.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {clk_nand nand_dqs_rd clk_host clk_ring}] \
    -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_nand nand_dqs_rd clk_host clk_ring}] -to [get_clocks clk_core]

# Crossings into clk_nand
# Bounded as those into clk_core. The read FIFO is written on the read strobe and read on clk_nand.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {clk_core nand_dqs_rd clk_host clk_ring}] \
    -to [get_clocks clk_nand]
set_false_path -hold -from [get_clocks {clk_core nand_dqs_rd clk_host clk_ring}] -to [get_clocks clk_nand]

# Crossings into clk_host
# Bounded as those into clk_core.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {clk_core clk_nand nand_dqs_rd clk_ring}] \
    -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks {clk_core clk_nand nand_dqs_rd clk_ring}] -to [get_clocks clk_host]

# Crossings into clk_ring
# Bounded as those into clk_core.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {clk_core clk_nand nand_dqs_rd clk_host}] \
    -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks {clk_core clk_nand nand_dqs_rd clk_host}] -to [get_clocks clk_ring]
