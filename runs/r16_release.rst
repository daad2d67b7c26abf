r16: release run of 1.1
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
d3e81b0, which holds the SRAM clock offset with lengthened port A branches,
the scan order by tree leaves, the scan flops' data inputs untimed in shift,
hold repair only at ends under the margin and the routed ECO on each corner's
scaled extraction (r15). ``make signoff`` took 1 h 42 min: the flow 39
minutes (28 of them in the density fill), the views 8, the sign-off run 49
on 8 jobs and the project's checks 5. The later commits e0f2ddb and c642934
took the port A branches out and put them back (r17), so every file that
builds the layout is as in d3e81b0, which is the release commit of 1.1.

::

    SIGNOFF OPEN oatmeal (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

The two open items failed only on their pending rows, as in r13:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-15.32, -11.32] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

The project's own checks passed on the same layout: floorplan (with the SRAM
clock query), scan shift, four-state reset, SRAM slack, bonding order, strobe
windows (slow taps 1 to 2, fast taps 8 to 15) and views. ``make sram-table``
and ``make hold-census`` wrote the plan's offset table and hold cell counts.
The power and IR items ran again at the slow and fast corners as partial runs
on this layout (``signoff/oatmeal_ir_slow.toml`` and ``_fast.toml``, 2 jobs
each), as r14 did for 1.0.

==============================  ============  ============
figure                          r13 (1.0)     r16 (1.1)
==============================  ============  ============
setup, slow corner              +0.473 ns     +0.653 ns
setup, typical corner           +1.280 ns     +1.298 ns
setup, fast corner              +0.270 ns     +0.283 ns
hold, slow corner               +0.300 ns     +0.354 ns
hold, fast corner               +0.103 ns     +0.096 ns
SRAM output setup, worst        +0.81 ns      +2.24 ns
port skew                       0.41 ns       0.39 ns
clock slew, typical             62 ps         60 ps
hold cells                      4,057         64
cell area                       1,034,780     964,187 um2
utilization                     53.95%        52.25%
wire length                     4.61 m        4.21 m
power, typical                  124.05 mW     124.37 mW
power, slow (r14, r16)          99.84 mW      100.10 mW
power, fast (r14, r16)          151.89 mW     152.27 mW
clock network power, typical    13.79 mW      14.51 mW
combinational power, typical    4.40 mW       4.03 mW
static IR drop, worst rail      0.44%         0.45%
==============================  ============  ============

Cell area fell by 7% and the hold cells by 98%, and setup at the slow corner
rose, but the power rose by 0.3% at every corner. Grouped from sign-off's
power by instance at the typical corner, the 82 new clock cells took
0.85 mW, and the hold cells that went had taken only 0.14 mW, because most of
them sat on paths that rarely toggle:

::

    u_macro_clk_a_tap sg13g2_buf_8    25  0.336 mW   port A macro taps
    u_macro_clk_b_tap sg13g2_buf_8    11  0.207 mW   port B and bank taps
    clk_a_core_tap    sg13g2_buf_16    5  0.144 mW   port A mux, clk_core input
    clk_a_nand_tap    sg13g2_buf_16    8  0.115 mW   port A mux, clk_nand input
    clk_a_branch      sg13g2_buf_2    33  0.044 mW   port A branches

Half of it is the switching of the taps' long wires (0.41 mW), the rest the
buffers' own. Smaller tap cells (x14 of r15) gave 124.17 and 99.96 mW, power
recovery after the tree (x12, x13) changed nothing, and the layout without
the port A branches and mux taps (r17) gave 100.08 mW at the slow corner with
376 hold cells. So the power target of 1.1 is not met, and r16 is released
for the other targets. The utilization fell with the cell area, in the frozen
outline, and the floorplan check passes.
