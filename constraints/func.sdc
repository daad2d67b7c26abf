# Functional mode

# Hold test mode off
# test_mode is strapped low in the field, so the clock muxes pass each domain's own pad clock.
set_case_analysis 0 [get_ports test_mode]

# Hold the scan enable off
# scan_en is used only with test_mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] clocks.sdc]

# Keep port A on the NAND clock
# BIST is off in this mode, so the clk_core side of each buffer's clock mux is held off at its OR gate
# and port A is timed on clk_nand alone.
set_case_analysis 0 [get_pins u_core.*u_clk_a.u_or/B]

source [file join [file dirname [info script]] ports.sdc]

# Drop the scan data checks
# scan_en is held low here, so every scan flop takes its functional input and its scan data pin carries
# nothing. The scan flops exist only once scan is inserted.
set scan_flops [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]
if {[llength $scan_flops]} {
    set_disable_timing -from CLK -to SCD $scan_flops
}
