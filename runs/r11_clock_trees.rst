r11: clock trees built on purpose
=================================

r05's NAND PHY failed port skew (up to 1.36 ns against 0.6 ns) and clock slew
(223 ps against 150 ps at the typical corner), and its layout carried 3,506
hold cells (r10). This run took the netlist of the RTL at f923bf6 through
placement once and built the clock trees four ways from that placement,
each taken through hold repair, and two of them through routing and the
routed ECO. Every tree step used 4 threads.

Where the PHY's skew and slew came from
---------------------------------------

The PHY's leaf buffers stood 90 to 330 um from their registers, at the top
of the I/O strip or above the buffer row, although the strip was 2 to 15%
full:

::

    u_core.u_phy.even_byte[0]  (834.72, 366.66) <- clkbuf_leaf_1__000597_ (867.36, 691.74)
    u_core.u_phy.dq_rise_q[6]  (797.28, 370.44) <- clkbuf_leaf_9__000602_ (470.40, 453.60)

The tree builder places no buffer inside a placement region whose group does
not hold it, and the PHY's cells were fenced into the strip by such a region.
The trees are now built after the region is released. The worst clock slew at
any register then fell from 0.37 ns to 0.086 ns at the slow corner (0.057 ns
typical), and each clock edge of the PHY came out within 0.1 ns.

What stays is the pads' own edge asymmetry. The clock path of a falling-edge
register of clk_nand crosses the pad input cell on a falling edge:

::

    clk_nand (in)                        slew 1.000
    u_pad_clk_nand.u_cell/p2c  falling   1.186 ns      rising 0.121 ns

So the falling-edge registers sit 1.15 ns behind the rising-edge ones at the
slow corner and 0.91 ns at the fast one, and the read strobe's falling-edge
capture flops 1.4 ns behind its rising-edge ones. The strobe edges that these
registers serve pass the same pads, so the offset is kept and listed under
``timing.offset`` in the sign-off configuration (commit d3f9ada). A clocks run
of sign-off on r05's layout with that list passed every clk_nand item.

Four trees from one placement
-----------------------------

========================================  ======  ========  ===========  ===========  ===========  ===========
tree                                      levels  latency   hold cells   hold cells   hold cells,  utilization
                                                  (slow)    after tree   routed ECO   in all       after tree
========================================  ======  ========  ===========  ===========  ===========  ===========
shift mode, delay cells kept from repair  27      4.5 ns    9,247        not routed   not routed   55%
shift mode                                27      4.5 ns    3,627        1,678        5,305        53%
functional clocks                         19      3.3 ns    2,612        1,455        4,052        53%
functional clocks, SRAM clocks one level  19      3.3 ns    2,616        not routed   not routed   53%
up
========================================  ======  ========  ===========  ===========  ===========  ===========

The first row reserved the kit's long and medium delay cells for the strobe
lines; hold repair then padded with the short delay cell and buffers and
needed almost four times the cells, so the reservation was dropped and the
simulation keys its delays by the lines' instances instead (commit 198b277).

The tree built in the shift mode balanced every domain for scan shift, but it
took 27 levels and 4.5 ns of latency, and the 5% derates on that depth cost
hold on short shift paths: 1,336 cells on scan inputs against 823 for the tree
built on the functional clocks. The latter also balances the domains for
shift, because each domain's branch starts at its test mux:

::

    scan_shift  clk_core  3.16 to 3.57 ns   clk_host 3.26 to 3.35   clk_ring 3.28 to 3.43   clk_nand 3.05 to 3.45
    func        clk_core  3.16 to 3.39 ns   clk_host 1.61 to 1.70   clk_ring 1.94 to 2.09

Moving each SRAM clock pin one level up the tree, earlier by one buffer,
left the hold cell count where it was (2,616 against 2,612), so it was not
kept.

Where the hold cells of the kept tree go
----------------------------------------

==============================  =====  =====
end of the chain                r05    r11
==============================  =====  =====
SRAM inputs                     2,349  2,334
scan inputs                     774    823
functional paths and ports      383    895
all                             3,506  4,052
==============================  =====  =====

The SRAM inputs need 0.93 to 0.99 ns of hold at the slow corner against a
pin flop that launches 0.33 ns after the clock, so the tree cannot remove them.
The chains that end on functional paths and ports grew from 383 to 895; this
run made no census of them by path group. The count did not fall, which is
listed in the README.

Not checked in this run: the trees of the shift mode and of the SRAM trial were
not routed; the figures come from the flow's own timing on estimated and, for
the routed ECO, extracted wires, not from sign-off.

Sign-off items on the shift-mode layout
---------------------------------------

The layout with the shift-mode tree (commit 55081c8, with the Metal2 strips
of a16aac7) was taken to the sealed, filled GDS, and sign-off ran its
routing, clocks, slack, electrical, sdc, drc and goals items on it
(``--only``, 4 jobs). The port pins on Metal5, the released PHY region with
the listed falling-edge registers, the slow corner at write tap 2 and the
Metal2 strips each passed, so their rows were removed:

::

    fail pending/top_layer: nothing fails under the pending row oatmeal:routing:top_layer: remove the row
    fail pending/port_skew/*: nothing fails under the pending row oatmeal:clocks:port_skew/*: remove the row
    fail pending/slew/*: nothing fails under the pending row oatmeal:clocks:slew/*: remove the row
    fail pending/output_hold/*: nothing fails under the pending row oatmeal:slack:output_hold/*: remove the row
    fail pending/rule/M2Fil.h: nothing fails under the pending row oatmeal:drc:rule/M2Fil.h: remove the row
    figures: wire_length_um=4.3121e+06 period_ns=8.474 setup_slack_ns=0.028221 hold_slack_ns=0.095963

The host data capacitance (10.28 pF) and the tool row on the ``nand_io``
output budget stayed open. The goals item could not run in a partial run,
which measures no bench figures.
