# Supply feed points of the core supply pads

source flow/config.tcl
read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the middle of each pad stub over its own pad
# The stub is the one special wire of the pad stub's width over the pad, and its part over the pad lies
# on no other wire of the net.
foreach net {VDD VSS} {
    set points {}
    foreach inst [lsort -dictionary -index 0 [lmap i [$block getInsts] {list [$i getName] $i}]] {
        set inst [lindex $inst 1]
        if {[[$inst getMaster] getName] ne "sg13g2_IOPad[string totitle [string tolower $net]]"} {
            continue
        }
        set pad [$inst getBBox]
        set found {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                if {min([$box getDX], [$box getDY]) != round($pad_stub_width * $dbu)} {
                    continue
                }
                set x1 [expr {max([$box xMin], [$pad xMin])}]
                set y1 [expr {max([$box yMin], [$pad yMin])}]
                set x2 [expr {min([$box xMax], [$pad xMax])}]
                set y2 [expr {min([$box yMax], [$pad yMax])}]
                if {$x1 < $x2 && $y1 < $y2} {
                    lappend found [list [[$box getTechLayer] getName] [expr {($x1 + $x2) / 2.0 / $dbu}] \
                        [expr {($y1 + $y2) / 2.0 / $dbu}]]
                }
            }
        }
        if {[llength $found] != 1} {
            error "feed points: [$inst getName] has [llength $found] stubs over it"
        }
        lassign [lindex $found 0] layer x y
        lappend points [format {["%s", %g, %g]} $layer $x $y]
        puts "feed points: [$inst getName] $net on $layer at $x $y"
    }
    puts "sources.$net = \[[join $points {, }]\]"
}
