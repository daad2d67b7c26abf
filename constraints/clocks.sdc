# Clocks of the functional and BIST modes

# Pad clocks
create_clock -name clk_core -period 8.474 [get_ports clk_core]
create_clock -name clk_nand -period 20.0 [get_ports clk_nand]
create_clock -name clk_host -period 20.0 [get_ports clk_host]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# NAND strobes
# CLK and the write DQS are forwarded from clk_nand and leave on their own pads, so their data is timed
# against the clock at that pad. The read DQS comes from the die with the data, edge-aligned.
create_generated_clock -name nand_ck -source [get_ports clk_nand] -master_clock clk_nand -divide_by 1 \
    [get_ports nand_we_n]
create_clock -name nand_dqs_rd -period 20.0 [get_ports nand_dqs]

# Create the write strobe on the DQS bond pad
# The timer traces no clock into a bidirectional port, and a clock on the pad cell's own pin would stop
# the read strobe there. The bond pad's pin is a leaf of the port's net, so the write strobe is created
# on it, and on the port itself only before the pad ring has bond pads.
set strobe_pins [get_ports nand_dqs]
foreach pin [get_pins -of_objects [get_nets nand_dqs]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "bondpad_70x70"} {
        set strobe_pins $pin
    }
}
create_generated_clock -name nand_dqs_wr -source [get_ports clk_nand] -master_clock clk_nand -divide_by 1 \
    -add $strobe_pins

# Select the write line's tap of the corner
# The tap flops follow the ring, and without a tap the timer would mix all sixteen lines. Each corner is
# timed at the tap that training picks on the routed layout, the middle of its passing taps and the higher
# one of two, and every other corner at the reset tap 8. checks/strobe_window.py finds the passing taps of
# each layout and fails where training would pick another tap than this one. The fast corner passes at
# taps 8 to 15 on every released layout and trains to 12. At the slow corner the layouts of 1.1 and 1.2
# pass at taps 1 and 2 and train to 2, and the layouts from 1.3 on, whose write strobe arrives sooner,
# pass at taps 2 and 3 or 2 to 4 and train to 3. Only the layouts from 1.3 on carry spare islands, so the
# spare cells tell them apart.
set write_tap 8
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "slow"} {
    set write_tap 2
    if {[llength [get_cells -quiet spare_*]]} {
        set write_tap 3
    }
}
if {[info exists ::SIGNOFF_ROLE] && $::SIGNOFF_ROLE eq "fast"} {
    set write_tap 12
}
foreach bit {0 1 2 3} {
    set_case_analysis [expr {($write_tap >> $bit) & 1}] [get_pins u_core.u_phy.u_write_line.u_select$bit/S]
}

# Capture the strobe enable on the same cycle's delayed edge
# dqs_en_q changes on a rising clk_nand edge and the gate takes it on that edge after the write line,
# 1.6 to 12.9 ns later at every tap and corner, so setup is checked against the same edge and hold
# against the one before. checks/strobe_window.py holds every tap to this, and the chip bench's program
# and taps runs fail on a strobe that starts a cycle late.
set_multicycle_path -setup 0 -to [get_pins u_core.u_phy.u_dqs_gate.u_icg/GATE]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Crossings into clk_core
# Every path between asynchronous clocks ends at the first flop of a two-flop synchronizer (Gray-coded
# FIFO pointers, each FIFO end's out-of-reset flag, levels and toggles), at a register that takes a FIFO
# word under the synchronized write pointer, at a register that takes a bus held by a handshake (the BIST
# bus and port A), or at a reset pin that another domain's reset synchronizer drives. So its path is
# bounded by one core period and its hold check is dropped.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {clk_nand nand_dqs_rd clk_host clk_ring}] \
    -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks {clk_nand nand_dqs_rd clk_host clk_ring}] -to [get_clocks clk_core]

# Crossings into clk_nand
# Bounded as those into clk_core. The read FIFO is written on the read strobe and read on clk_nand, and
# sdr_data samples nand_io, which the sequencer reads only 70 ns after RE_n falls.
set_max_delay 8.474 -ignore_clock_latency -from [get_clocks {clk_core nand_dqs_rd clk_host clk_ring}] \
    -to [get_clocks clk_nand]
set_false_path -hold -from [get_clocks {clk_core nand_dqs_rd clk_host clk_ring}] -to [get_clocks clk_nand]

# Crossings into the read strobe
# The read strobe gate is closed from reset until the sequencer opens it for a read, rd_open_q changes only
# while the die holds DQS low, and the chip drives DQ only while the gate is closed. So no strobe edge meets
# the NAND reset's release, a change of the gate's enable or the chip's own DQ, and the paths from clk_nand
# are bounded by one NAND period with their hold check dropped.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_nand] -to [get_clocks nand_dqs_rd]
set_false_path -hold -from [get_clocks clk_nand] -to [get_clocks nand_dqs_rd]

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
