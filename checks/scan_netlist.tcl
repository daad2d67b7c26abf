# Verilog netlist of a layout, for simulation

source flow/config.tcl
foreach lef $lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $::env(SCAN_DEF)

# Write it without the cells that have no logic
# Bond pads have no simulation model, and fill and corner cells carry no signal.
set empty {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        set name [$cell getName]
        if {[string match bondpad* $name] || [string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner"
            || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            lappend empty $name
        }
    }
}
write_verilog -remove_cells $empty $::env(SCAN_NETLIST)
puts "scan netlist: $::env(SCAN_NETLIST) from $::env(SCAN_DEF), [llength $empty] empty masters left out"
