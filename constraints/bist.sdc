# At-speed memory BIST mode

# Hold test mode off
# test_mode is strapped low during BIST, which is started from the ring.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan enable off
# scan_en is used only with test_mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clocks.sdc]

# Put port A on the core clock
# BIST owns port A in this mode, so the clk_nand side of each buffer's clock mux is held off at its OR
# gate and port A, with its pin flops and collar, is timed as a clk_core path.
set_case_analysis 0 [get_pins u_core.*u_clk_a.u_or/A]

source [file join [file dirname [info script]] ports.sdc]

# Drop the scan data checks
# scan_en is held low here, so every scan flop takes its functional input and its scan data pin carries
# nothing. The scan flops exist only once scan is inserted.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    set_disable_timing -from CLK -to SCD $scan_flops
}
