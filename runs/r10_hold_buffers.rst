r10: where r05's hold buffers go
================================

r05's routed database holds 3,506 cells that hold repair added, all named
``hold`` and a number: 2,126 ``sg13g2_dlygate4sd3_1``, 293
``sg13g2_dlygate4sd2_1``, 259 ``sg13g2_dlygate4sd1_1`` and 828 buffers. 2,563 of
them came after the clock tree, on estimated wires, and 943 in the routed ECO:

::

    [INFO RSZ-0046] Found 261 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 943 hold buffers.

Each chain of hold cells ends at exactly one pin. STA sessions of the layout
tool on r05's database, one for each mode and corner with that corner's
extracted parasitics, reported the worst hold path through every chain, the
clock arrival at its launching and capturing pins, and the delay of the hold
cells on it. The ECO column counts the cells that the routed ECO added. The
slack without the cells is that slack less their delay, an
estimate that leaves their load and slew aside. Each cell is counted once, in
the mode and corner where that slack is lowest. The skew is the capture clock's
arrival less the launch clock's; at a port the launch is the clock's pad edge.

==============================================  ==========  ======  =====  =====  ================  =======  =======
group                                           mode        corner  cells  from   skew (ns),        hold at  slack
                                                                           ECO    median (range)    the pin  without
==============================================  ==========  ======  =====  =====  ================  =======  =======
SRAM: history bank inputs                       every       slow    1,191  16     0.29 (0.11-0.32)  0.97     -0.71
SRAM: buffer port B inputs                      every       slow    402    33     0.29 (0.07-0.38)  0.94     -0.64
SRAM: buffer port A inputs in BIST              every       slow    336    34     0.44 (0.16-0.57)  0.93     -0.63
SRAM: buffer BIST inputs                        every       slow    245    29     0.31 (0.07-0.56)  0.77     -0.45
SRAM: history bank BIST inputs                  every       slow    119    17     0.29 (0.08-0.31)  0.76     -0.47
SRAM: buffer port A inputs on ``clk_nand``      func        slow    56     4      0.33 (0.08-0.40)  0.93     -0.64
scan shift across domain trees                  scan shift  fast    419    307    0.12 (0.03-0.29)  -0.09    +0.10
scan shift within one tree                      scan shift  fast    232    129    0.16 (0.09-1.08)  -0.09    +0.10
host bus inputs at the pads                     scan shift  slow    166    139    3.51 (3.34-3.53)  -0.24    -0.16
synchronizer data pins across trees             scan shift  fast    123    103    0.15 (0.07-0.29)  -0.10    +0.13
BIST controller to the port A collars           bist        slow    91     26     2.25 (0.20-2.40)  -0.24    -0.59
ring inputs at the pads                         func, bist  fast    62     60     0.78 (0.76-1.94)  -0.10    +0.09
other paths within one domain                   every       fast    48     44     0.07 (0.06-0.93)  -0.10    +0.25
PHY: NAND soft reset to the read capture flops  func, bist  slow    16     2      6.03 (6.00-6.03)  -0.17    -1.53
==============================================  ==========  ======  =====  =====  ================  =======  =======

Two thirds of the cells (2,349) sit on SRAM inputs, and skew is not their main
cause. The macros need 0.93 to 0.99 ns of hold at the slow corner on most
inputs, while their pin flops launch 0.33 ns after their clock, and the macro
clock pin comes 0.1 to 0.4 ns after the pin flops'. Each such input takes two
or three ``sg13g2_dlygate4sd3_1`` of 0.55 ns each:

::

    u_core.g_hist[0].u_hist.a_bm_q[38]$_DFF_P_/Q  3.39
    hold39722/X (sg13g2_dlygate4sd3_1)           3.96
    hold39723/X (sg13g2_dlygate4sd3_1)           4.50
    hold39724/X (sg13g2_buf_1)                   4.63
    u_core.g_hist[0].u_hist.u_macro/A_CLK        3.19
    library hold time                            0.99    slack 0.45

Clock skew causes the next groups. In scan shift the ``clk_host`` tree hangs
3.5 ns behind the ``clk_core`` pad at the slow corner, past the test clock mux,
so the host inputs' 2 ns of input hold needed 166 cells. The port A collars sit
behind each buffer's clock mux, 2.25 ns after the BIST controller in bist, and
took 91. The read capture flops are clocked behind the 5.9 ns read line, and the
soft NAND reset's removal check against that strobe took 16 cells, nine of them
(4.1 ns) in series on each flop's reset where the one-corner sessions ask for
1.5 ns, because no exception covers crossings into the read strobe (see r09). Scan shift paths take 651 cells at the fast corner with a skew of 0.1 to
0.2 ns between domain trees and within them, and 123 more pad the data pins of
synchronizers whose two ends hang on different trees in scan shift, where only
the scan data pins move.

Not every cell is needed where sign-off looks. In the one-corner sessions 2,642
cells mend a hold miss, 375 lie within the flow's 0.1 ns hold margin, and 489
leave 0.1 ns or more of hold without them at every corner, 436 of those from
the routed ECO. That ECO timed both corners in one session on one nominal
extraction, which r05's one-corner sign-off does not do.

These are the 'before' figures: 3,506 hold cells, 2,349 of them on SRAM inputs.
The 'after' figure comes from the next layout. Not checked: the slack without
the cells ignores the load and slew that removing them would change, and the
chains were followed only through hold cells and plain buffers and inverters.
