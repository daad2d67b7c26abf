r02: first placement at full size
=================================

The flow ran from synthesis through detailed placement on the full RTL
(commit b9edb2b): floorplan with the pad ring, scan flop swap, power grid,
global placement, scan stitching, detailed placement, and a timing report in
each mode at the slow corner with ideal clocks and placement parasitics.

==========================  ===================================
item                        figure
==========================  ===================================
die                         4,086 x 1,925.8 um
core                        3,366 x 1,205.8 um
placed standard cells       47,347 (4,460 repair buffers)
utilization                 52.3% (cells and macros over core)
scan chains                 4 x 2,026 flops
global route overflow       none
==========================  ===================================

Worst setup slack per clock group (ns):

=====================  ======  ======
group                  func    bist
=====================  ======  ======
clk_core               +0.66   +0.66
clk_nand               +2.53   +2.53
clk_host               +3.77   +3.77
clk_ring               +52.45  +52.45
nand_ck                +1.67   +1.67
nand_dqs_rd            +3.97   +3.97
bounded crossings      +0.18   +0.18
=====================  ======  ======

The die is 6 um wider than the plan's 4,080 um. The kit's DRC on abutting
pads failed Cnt.b (IOVDD beside IOVSS, and IOVDD beside an input pad) and
TV2.b (VDD beside IOVDD); a 1 um I/O filler on each side of every supply pad
of the bottom row cleared both, so those fillers are part of the floorplan.

The SRAM read paths first came out short of the 0.4 ns target, because the
placer's own repair buffered the macro outputs away from their pin flops. The
flow now moves each SRAM pin flop to its pin after global placement and runs
without the placer's repair; the read paths then showed 0.98 ns (func, port B)
and 0.97 ns (bist, port A). These are estimates before the clock tree.

Not judged here: hold (meaningless before the clock tree), and the NAND write
window, because the timer finds no clock path into the bidirectional DQS port
(STA-1062) and gives the write strobe zero latency. The flow's report times
the write data against a copy of the strobe on the DQS bond pad instead.
