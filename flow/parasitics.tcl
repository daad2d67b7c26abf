# Corner parasitics

# Write a corner's copy of a nominal SPEF
# The kit's calibrated rules are nominal only. Its uncalibrated min and max rule sets lie a fixed share
# either side of their own nominal set, net by net, in resistance and in capacitance (on r05's layout
# R 0.884 and 1.116, C 0.890 and 1.113), so the corner's file is the nominal one with its units scaled by
# that share.
proc write_corner_spef {nominal out corner} {
    set scales [dict create slow {1.116 1.113} typical {1.0 1.0} fast {0.884 0.890}]
    lassign [dict get $scales $corner] resistance_scale capacitance_scale
    set in [open $nominal]
    set file [open $out w]
    while {[gets $in line] >= 0} {
        if {[string match "\*R_UNIT *" $line]} {
            set line "*R_UNIT $resistance_scale OHM"
        } elseif {[string match "\*C_UNIT *" $line]} {
            set line "*C_UNIT $capacitance_scale PF"
        }
        puts $file $line
        if {[string match "\*SPEF *" $line]} {
            puts $file "// corner $corner, nominal rules scaled by $resistance_scale in R and $capacitance_scale in C"
        }
        if {[string match "\*NAME_MAP*" $line]} {
            break
        }
    }
    fcopy $in $file
    close $in
    close $file
}
