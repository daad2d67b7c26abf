r01: first synthesis and the choice of P
========================================

The whole chip was synthesized at the slow corner against the func
constraints, once with the sizing parameter ``P`` at 8 and once at 7, from the
RTL of commit b9edb2b (the run used the same sources before they were
committed). The requirements ask for the ``P`` that brings the cell count
nearest 31,000.

===  ======  =========  ==============  ======================================
P    cells   registers  area (um2)      estimated clk_core slack
===  ======  =========  ==============  ======================================
8    41,390  8,104      2,853,473       -0.32 ns (synthesis estimate)
7    41,791  8,063      2,846,360       -0.30 ns (synthesis estimate)
===  ======  =========  ==============  ======================================

Area includes the pads and the eight macros. ``P = 7`` is larger than 8,
because 7 does not divide the 32-bit buffer word and the gearbox and the
wider position counters outweigh the smaller Chien and syndrome matrices. Every
``P`` above 8 adds constant multipliers (the datapath synthesized alone grew
Chien from 9,338 cells at 8 to 12,341 at 12). ``P = 8`` is therefore the
legal value nearest 31,000, and the RTL keeps it.

The count is 1.34 times the 31,000 estimate. The four decoder units take
about 18,950 cells (Chien 9,338, Berlekamp-Massey 4,686, syndrome 2,783,
encoder 2,138), the NAND sequencer about 5,800 and decode control about 4,500.
The locked limit is 62,000 cells, and sign-off's size check allows 1.5 times
that, so the count is within the limits; neither the design nor the function
was cut to approach the estimate.

The synthesis estimate misses the clock by 0.32 ns on a path from the NAND DQ
pad to a read FIFO flop of the PHY on the falling edge; placed timing (r02)
meets it.
