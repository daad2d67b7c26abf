r12: whole sign-off of the rebuilt trees
========================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
d833c7e: the RTL of f923bf6 (the kept reset bypass and the collar's compare
by request), the frozen outline, port pins on Metal5, the trees built on the
functional clocks with the PHY's region released, the read strobe's crossing
bound, the Metal2 strips and the simulation's delays keyed by instance. The
flow took about 45 minutes, 28 of them in the density fill, and the sign-off
run 55 minutes on 8 jobs.

Verdict:

::

    SIGNOFF FAIL oatmeal (not signed off): 23 passed; failed: routing, drc, slack, clocks, electrical; open: sdc; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, placement, antenna, bench, equiv,
grid, parasitics, crossings (32 of 32), corners, coverage (97.6% of lines,
95.0% of branches), constrained, exceptions, macros, power, ir (0.437%,
5.2 mV), lvs (26 of 26), gatesim (24 of 24, the NAND reset and BIST runs on
the routed netlist among them), mutants (90%), rtl and goals.

Routing, drc and clocks failed only on the rows of ``signoff/pending`` that
nothing failed under any more (the port pins' layer, M2Fil.h, port skew and
clock slew), and slack also on the slow write hold's row. Two items failed
for real:

::

    fail setup/func/slow_1p08V_125C: -0.1459 ns (at least 0), u_core.u_enc.u_gearbox.bits[1]$_DFF_PN0_/Q to u_core.u_enc.remainder[30]$_DFFE_PP_/D; 4 of 10015 endpoints miss, by 0.5 ns in all
    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_phy.rd_bin[0]$_DFFE_PN0P_/D 2.688 ns (at most 2.507), _52280_/Y 2.683 ns (at most 2.507)

The flow's routed timing on nominal extraction gave +0.21 ns for the same
encoder paths and no slew miss. Sign-off's slow corner carries 12% more wire
capacitance, which an STA session of the layout tool reproduced on this
routing (-0.17 ns on the same four ends). The routed ECO now repairs setup
with 0.40 ns and slew and load with 15% in hand (commit ab43fb5); the same
session then read +0.42 ns and no slew miss off the pads.

==========================  ==================  ==================
figure                      r05                 r12
==========================  ==================  ==================
setup, slow / fast          +0.24 (fast)        -0.146 / +0.222
hold, worst                 -0.41 (write)       +0.108
port skew (worst)           1.36 ns             0.40 ns
clock slew (typical)        223 ps              62 ps
utilization                 53.9%               53.9%
excepted endpoints          35,591              13,473
power (workload)            124 mW              124 mW
IR drop                     error               0.437%
==========================  ==================  ==================

Open, as listed: the ``host_data`` pads' 10.28 pF against their 10 pF table
edge, and the sdc check's reading of the ``nand_io`` output budget, tried
again and read as [-15.12, -11.12] ns against the pin edge (a ``tool:`` row).
The strobe check timed the write line of this layout: taps 1 and 2 pass at
the slow corner (1.12 ns of window) and taps 8 to 15 at the fast corner
(3.10 ns), so the constraints now time the fast corner at tap 12, the tap
that training picks (commit b9d2758).
