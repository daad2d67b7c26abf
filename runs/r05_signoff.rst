r05: whole rebuild and sign-off at RTL freeze
=============================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the chip from the sources of
commit 564844d (RTL frozen at 6e7173a, constraints of ddb852a, the crossing
list of dcf2034) and started the whole sign-off run. The flow took about
30 minutes; the sign-off run had been going for an hour, with DRC, the gate
simulation of the final netlist, rtl and mutants still running, when the
repository landed.

==========================  ==========================================
item                        figure
==========================  ==========================================
synthesized cells           43,945 (8,473 registers)
die, core                   4,086.0 x 1,956.1 um, 3,366.0 x 1,236.1 um
utilization                 53.9% after routing
router markers              0 after the ECO stage
scan chains                 2,118, 2,118, 2,118, 2,119 flops
worst setup                 +0.70 ns slow, +1.29 typical, +0.24 fast
worst register hold         +0.11 ns (fast)
==========================  ==========================================

Passed: lock, design, size, structure, bench, antenna, placement, equiv,
grid, crossings (33 of 33), parasitics, corners, coverage, macros,
constrained, exceptions, power, LVS (26 of 26).

::

    fail output_hold/func/slow_1p08V_125C: -0.41143 ns (at least 0), u_core.u_phy.dq_rise_q[0]$_DFFE_PP0P_/Q to nand_io[0]; 5 of 33 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_nand: 1.1129 ns (at most 0.6), u_core.u_phy.dq_fall_q[6]$_DFF_NP0_/CLK at 4.405, mean 3.293
    fail port_skew/func/slow_1p08V_125C/nand_dqs_rd: 1.3552 ns (at most 0.6), u_core.u_phy.even_byte[0]$_DFF_PP0_/CLK at 7.153, mean 8.508
    fail slew/func/typ_1p20V_25C: 223.05 ps (at most 150), u_core.u_phy.dq_rise_q[7]$_DFFE_PP0P_/CLK; 14 of 8473 pins over
    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-16.38, -12.38] ns against the pin edge at slow_1p08V_125C
    fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at 105.000 832.000 um ...
    error drop/VDD: power.sources: ['TopMetal2', 300.75, 970.0] lies on no wire of VDD

The crossing list and the scan-out rename of r03 held: crossings, structure
and equivalence pass. The slow write hold is one tap off (see r06). The IR
feed points were written for r04's outline, 30 um lower; they are now taken
from the frozen outline's pad stubs, and a power and IR run was started on
r05's layout with them. The project's own checks on this layout passed
floorplan (utilization, macros, pad sides, layers, chains) and bonding order
(DEF and GDS, 64 of 64 pads).

DRC came in later in the run and failed one rule only:

::

    fail rule/M2Fil.h: 2 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1200.00, 1200.00) in oatmeal_chip, (1600.00, 1200.00) in oatmeal_chip

The project's SRAM slack check passed all 1,424 macro pins in func and bist
on this layout. The gate simulation of the synthesized netlist passed every
run; on the routed netlist one run (reset_nand, seed 1) failed with a write
DQ change at a DQS edge, and the others reported so far passed.

The run ended later with this verdict, and wrote its figures to
``runs/signoff.csv`` (``--record``):

::

    fail final/test=reset_nand: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 99075.9 ns NAND ERROR: DQ set up 0.00 ns before a DQS edge, 2.0 needed
    note: 2724 instances of the final netlist have the delays that sim.delay_ps states
    SIGNOFF FAIL oatmeal (not signed off): 21 passed; failed: gatesim, routing, ir, drc, slack, clocks, electrical, sdc

Every other gate-level run passed on both netlists, the BIST run on the routed
netlist among them; rtl, mutants and goals passed.
