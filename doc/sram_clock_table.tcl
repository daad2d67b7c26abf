# SRAM clock offsets of a routed layout

# Read the layout with one corner's parasitics and one mode
# One session serves one mode and corner, as sign-off times them.
source flow/config.tcl
set_thread_count $threads
foreach lef $lefs {
    read_lef $lef
}
set mode $::env(MODE)
set corner $::env(CORNER)
set libraries [set ${corner}_libs]
foreach lib $libraries {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_sdc -mode $mode constraints/$mode.sdc
set scene_name ${mode}_$corner
define_scene $scene_name -mode $mode -liberty $libraries
set_mode $mode
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source flow/macro_clock.tcl

# Worst slack over a list of pins, or a dash where none is timed
proc worst {pins kind} {
    set worst ""
    foreach pin $pins {
        set slack [get_property [get_pins $pin] $kind]
        if {$slack eq "" || $slack > 1e20 || $slack < -1e20} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return -
    }
    return [format %.3f $worst]
}

# Report each macro port
set out [open $::env(TABLE_OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    foreach port {A B} {
        set clock [$inst findITerm ${port}_CLK]
        if {$clock eq "NULL"} {
            continue
        }

        # Offset against the port's own pin flops, found by the clock net's root
        set flops {}
        foreach flop [pin_flops $inst $port] {
            lappend flops $flop
        }
        set total 0.0
        foreach flop $flops {
            set total [expr {$total + [rise_arrival "[$flop getName]/CLK" $scene_name]}]
        }
        set clock_pin "$name/${port}_CLK"
        set offset [expr {$total / [llength $flops] - [rise_arrival $clock_pin $scene_name]}]
        set slew [rise_slew $clock_pin $scene_name]

        # Group the inputs and find the flops that the outputs reach
        set groups [dict create address {} data {} enables {}]
        set captures {}
        foreach iterm [$inst getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[string index $pin_name 0] ne $port || [$iterm getNet] eq "NULL"} {
                continue
            }
            set full "$name/$pin_name"
            if {[regexp {_(BIST_)?ADDR} $pin_name]} {
                dict lappend groups address $full
            } elseif {[regexp {_(BIST_)?(DIN|BM)} $pin_name]} {
                dict lappend groups data $full
            } elseif {[regexp {_(BIST_)?(MEN|WEN|REN)$} $pin_name]} {
                dict lappend groups enables $full
            } elseif {[string match *_DOUT* $pin_name]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend captures "[[$load getInst] getName]/[[$load getMTerm] getName]"
                    }
                }
            }
        }
        set row [list $name $port $mode $corner [format %.3f $offset] [format %.3f $slew]]
        foreach group {address data enables} {
            lappend row [worst [dict get $groups $group] slack_min] [worst [dict get $groups $group] slack_max]
        }
        lappend row [worst $captures slack_max] [worst $captures slack_min]
        puts $out [join $row \t]
        puts "sram table: [join $row { }]"
    }
}
close $out
