r04: rebuilt layout, sign-off stopped after the timing groups
=============================================================

The whole layout was rebuilt from the RTL of commit 3745e38 (the RTL has not
changed since) with the first back-end scripts, and the
sign-off run was started on it. The constraints were being reworked at the
same time, so the run read a state of ``constraints/`` between two commits. It
was stopped after the timing groups, before DRC and LVS, and restarted as r05
on the committed constraints.

==========================  ==========================================
item                        figure
==========================  ==========================================
die                         4,086 x 1,963.6 um
clk_core tree               2,671 buffers, 19 levels, 0.74 to 2.15 ns
global route                no overflow
router markers              9 after routing (VSS pad stubs), 0 after ECO
routed hold buffers         6,119 (0.2 ns margin)
utilization                 54.4%
flow's final timing         setup +0.55 ns (slow), hold +0.20 ns (fast)
==========================  ==========================================

Passed: lock, size, design, placement, structure, antenna, bench, equiv,
grid, parasitics, coverage, corners, macros, constrained. The scan-out rename
of r03 cleared structure, equivalence and parasitics.

::

    fail setup/func/fast_1p32V_m40C: -0.10917 ns (at least 0), nand_io[1] to u_core.u_phy.even_byte[1]$_DFF_PP0_/D
    fail port_skew/func/slow_1p08V_125C/clk_nand: 1.0421 ns (at most 0.6), u_core.u_phy.dq_fall_q[1]$_DFF_NP0_/CLK at 4.172, mean 3.13
    fail port_skew/func/slow_1p08V_125C/nand_dqs_rd: 1.1731 ns (at most 0.6), u_core.u_phy.even_byte[4]$_DFF_PP0_/CLK at 7.069, mean 8.243
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_core.u_phy.rx_pair[8]$_DFFE_PP0P_/D 3.629 ns (at most 2.507)
    crossings: 10 of 14 items passed (about 3,658 crossings in func and 4,214 in bist without an entry)

The read-capture setup miss at the fast corner was timed against constraints
in the middle of their rework; the committed constraints take the capture as a
same-cycle edge. The port-skew misses are the clock tree's: the PHY's
falling-edge registers hang behind an inverter of the clk_nand tree and arrive
about 0.9 ns after the rising-edge ones, mostly from the pad's slow falling
edge, and the read-capture flops of nand_dqs_rd hang on one inverted branch
about 1 ns late. The tree builder does not balance them, and no fix for it was
made in this session. The slew miss is a detour of one routed net; the ECO
stage now runs a design repair on the routed database.
