# Scan flop swap

set stage_input 1_floorplan
source flow/load.tcl

# Replace each flop by its scan twin under the same name
# The scan twin has two pins more, so the database can't swap the masters in place. The other pins
# match by name, the twin joins the flop's placement group, and the scan data and enable pins stay open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set twins [dict create]
foreach {plain scan} $scan_cells {
    dict set twins $plain [[ord::get_db] findMaster $scan]
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $master] $name]
    foreach {pin net} $pins {
        [$twin findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
        $group addInst $twin
    }
    incr swapped
}
puts "scan swap: $swapped flops"

save_stage 2_scan_swap
