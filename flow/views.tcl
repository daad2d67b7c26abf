# Hand-off views of one corner

# Read the views of this corner alone
# With several corners in one session the timing model of the fast corner takes the slow clock to
# output, so each corner is written by a session of its own.
source flow/config.tcl
set_thread_count $threads
set corner $::env(CORNER)
set corner_libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
foreach lef $lefs {
    read_lef $lef
}
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $build/final.odb
file mkdir $views

# Time the routed layout on extracted wires
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $extraction_rules
write_spef $views/$top.spef
read_spef $views/$top.spef
report_worst_slack -max
report_worst_slack -min

# Write the timing model, constraints and abstract
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
if {$corner eq "slow"} {
    foreach mode $modes {
        file copy -force constraints/$mode.sdc $views/$mode.sdc
    }
    file copy -force constraints/clocks.sdc $views/clocks.sdc
    file copy -force constraints/ports.sdc $views/ports.sdc
    write_abstract_lef $views/$top.lef
    file copy -force $build/final.v $views/$top.v
    file copy -force $build/final.gds $views/$top.gds
}
puts "views: wrote the $corner corner to $views"
