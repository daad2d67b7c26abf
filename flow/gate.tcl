# Placement gate of continuous integration

set stage_input 6_detail_place
source flow/load.tcl
set failures 0

# Check the legality of macros and cells
# The early sign-off run judges the constraints; this gate adds what it
# leaves out before routing: legal macros and cells, and joined supplies.
puts "gate: checking placement of [llength [[ord::get_db_block] getInsts]] instances"
if {[catch {check_placement -verbose} message]} {
    puts "gate: illegal placement: $message"
    incr failures
}

# Check every macro against the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "gate: macro [$inst getName] lies outside the core"
        incr failures
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        puts "gate: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr failures
    }
}

# Check every supply net
foreach net {VDD VSS} {
    puts "gate: checking supply $net"
    if {[catch {check_power_grid -net $net} message]} {
        puts "gate: supply $net is not connected: $message"
        incr failures
    }
}

# Check that every supply pin of every instance is on a supply net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "gate: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$open} {
    puts "gate: $open supply pins without a net"
    incr failures
}

if {$failures} {
    puts "gate: FAIL ($failures problems)"
    exit 1
}
puts "gate: PASS"
