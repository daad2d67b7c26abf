# Placement gate before legalization

source flow/config.tcl
foreach lef $lefs {
    read_lef $lef
}
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set failures 0

proc inside {box area} {
    expr {[$box xMin] >= [$area xMin] && [$box yMin] >= [$area yMin]
          && [$box xMax] <= [$area xMax] && [$box yMax] <= [$area yMax]}
}

# Check that every cell is placed in the core
# Global placement leaves cells off their sites and overlapping, so their legality waits for
# detailed placement. It never moves the macros, which are judged in full below.
set cells 0
set astray 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    incr cells
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || ![inside [$inst getBBox] $core]} {
        incr astray
        if {$astray <= 10} {
            puts "gate: cell [$inst getName] is [$inst getPlacementStatus] outside the core"
        }
    }
}
puts "gate: $cells cells, $astray unplaced or outside the core"
if {$astray} {
    incr failures
}

# Check each macro against the core and the other macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set status [$macro getPlacementStatus]
    set x [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}]
    set y [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]
    puts "gate: macro [$macro getName] [$macro getOrient] at ($x, $y) um, $status"
    if {![inside $box $core]} {
        puts "gate: macro [$macro getName] lies outside the core"
        incr failures
    }
    if {$status ni {FIRM LOCKED}} {
        puts "gate: macro [$macro getName] is $status, not fixed"
        incr failures
    }
    foreach other [lrange $macros [lsearch -exact $macros $macro]+1 end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "gate: macros [$macro getName] and [$other getName] overlap"
            incr failures
        }
    }
}

# Check that each supply net is whole and reaches every supply pin
# The grid is checked with the macros and pads alone, because cells off their rows touch no rail yet.
foreach net {VDD VSS} {
    puts "gate: checking supply $net"
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        puts "gate: supply $net is not connected: $message"
        incr failures
    }
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 10} {
                puts "gate: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
puts "gate: $open supply pins without a net"
if {$open} {
    incr failures
}

if {$failures} {
    puts "gate: FAIL ($failures problems)"
    exit 1
}
puts "gate: PASS"
