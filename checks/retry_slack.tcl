# Retry path transport slack of a routed layout

# Read the layout with the slow corner's parasitics in the functional mode
source flow/config.tcl
set_thread_count $threads
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc -mode func constraints/func.sdc
define_scene func_slow -mode func -liberty $slow_libs
set_mode func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts "retry slack: $::env(LAYOUT_DB) with $::env(SPEF), func at the slow corner"

# Report the worst path of each transport leg
# Out: the tracker's bank request into the banks' pin flops. Back: the banks' output flops into the
# tracker.
set tracker [get_cells -quiet u_core.u_track.*]
set banks [get_cells -quiet -filter "is_sequential" u_core.g_hist*.u_hist.*]
if {![llength $tracker] || ![llength $banks]} {
    error "retry slack: no tracker or bank registers in the layout"
}
foreach leg {out back} from [list $tracker $banks] to [list $banks $tracker] {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "retry slack: no timed path on the $leg leg"
    }
    set path [lindex $paths 0]
    puts [format "retry slack: %-4s %+.3f ns from %s to %s" $leg [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
