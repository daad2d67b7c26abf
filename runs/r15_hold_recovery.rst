r15: hold cells and the SRAM clock offset
=========================================

Release 1.0 (r13) carries 4,057 hold cells. This run made the census by
start and end group that r11 did not make, found the cause of each group,
and tried the fixes one at a time as trials of the clock tree stage, routing
and the routed ECO on r13's placement (``6_detail_place`` of commit 763084b,
4 threads each). The trials ran between commits 451f761 and e0f2ddb.

What r11 missed
---------------

r11 concluded that no tree could remove the hold cells on the SRAM inputs,
because the macros need 0.93 to 0.99 ns of hold at the slow corner while
their pin flops launch 0.33 ns after their own clock. That holds only while
the macro clock pin is balanced with its pin flops. The macros latch address,
data and mask late, so a macro clock that arrives about a nanosecond before
its pin flops needs no padding on those inputs, and the macro outputs gain the
same time. r11's trial moved each SRAM clock pin up one level of the tree, one
buffer or about 0.2 ns, a fifth of what the inputs need, so the count stayed
where it was (2,616 against 2,612) and the idea was dropped.

Census of release 1.0
---------------------

``flow/hold_census.tcl`` follows each hold cell's chain to its end pin and
times every mode at both corners on the views' parasitics. On r13's routed
database:

::

    hold cells of .../8_1_eco.odb: 4057
      1673  SRAM data and mask (bank 1,107, buffer A 287, buffer B 279)
       813  scan input
       728  register data pin
       377  SRAM BIST pins
       305  SRAM address
       118  synchronizer data pin
        39  SRAM enables
         4  reset (removal)

Of the 850 cells on functional paths and ports, 627 leave 0.1 ns or more of
hold without their own chain. The largest groups by start and end:

==============================================  =====  =====  ==================================================
start to end                                    cells  spare  cause
==============================================  =====  =====  ==================================================
host bus inputs (scan_shift) to D               176    132    D hold checked in shift; clk_host leaves 3.42 ns
                                                              behind the pad against 2 ns of input hold
shift within the clk_host tree to D             120    120    D checked in shift; self-loops of the host FIFOs
shift across trees to D and synchronizer D      169    169    D checked in shift
BIST controller to the port A collars (bist)    134    17     port A 2.24 ns behind clk_core in bist
ring inputs (func)                              95     88     side branches behind a shared pad-side chain
other inputs of endpoints being mended          157    157    repair keeps time in hand at ends that meet
==============================================  =====  =====  ==================================================

Like for like, r05 had 502 such cells (r10 counted 123 synchronizer cells
under scan). The growth to 850 is hold repair padding shift-only checks and
other inputs of endpoints that it was already mending.

Trials
------

Each trial adds to the one before, except where named. Hold cells are those
that the census counts on the routed ECO's database.

=====  ==============================================================  =========  =====  =====
trial  change                                                          tree, ECO  cells  area
                                                                                         (um2)
=====  ==============================================================  =========  =====  =====
r13    release 1.0                                                     2612, 1460 4,057  2.219e6
x3     macro taps (one buffer), port A core input hung earlier in      612, 811   1,423  2.174e6
       bist, scan chains reordered by tree leaves
x4     taps with repeaters and at least 1.0 / 0.5 ns, port A branch    390, 304   694    2.170e6
       lengthened by four buffers
x5     D checks of the scan flops off in scan_shift                    24, 359    383    2.165e6
x6     hold repair only at ends under the margin                       23, 23     46     2.165e6
x7     targets 1.2 / 0.6 ns, port A branches lengthened to the target  87, 11     94     2.183e6
x8     as x9 with 0.2 ns of routed hold margin (not kept)              45, 3798   3,843  2.166e6
x9     tap repeaters counted in the branch length                      45, 28     73     2.166e6
x10    routed ECO on each corner's scaled extraction                   45, 32     77     2.166e6
x11    mux input taps with ``sg13g2_buf_16`` every 800 um (r16)        35, 29     64     2.167e6
x12    x11 with power recovery after the tree                          n/a        48     2.163e6
x13    x11 with power recovery in the routed ECO                       n/a        64     2.167e6
x14    x12 with ``sg13g2_buf_4`` macro taps and ``sg13g2_buf_8`` mux   n/a        n/a    n/a
       taps
x15    x14 with each tap's repeaters counted in its first guess        n/a        56     n/a
=====  ==============================================================  =========  =====  =====

Power, from sign-off's power item on these layouts: x11 (as r16) 100.1 mW at
the slow corner, x12 and x13 100.1 mW, x14 99.96 mW at the slow and
124.17 mW at the typical corner, against r13's 99.8 and 124.05 mW. r16
records why the port A branches and mux input taps were then taken out. The
scripts of x15 without them and without power recovery are those of commit
e0f2ddb, which r17 builds.

The area column is the design area after the tree stage. x6 failed one
sign-off hold check at the slow corner by 13 ps: a scan input from
``host_data[0]`` behind the 4.1 ns clk_core tree, where sign-off's 11% more
wire resistance and capacitance delay the capture clock and the flow's
nominal extraction did not see it. Raising the routed hold margin to 0.2 ns
(x8) padded 3,600 scan paths within one tree. Timing the routed ECO on each
corner's scaled extraction (x10) cured the miss without that. Sign-off's
slack and clocks items pass on x10 and x11 (60 of 60 and 39 of 39):

::

    x10  figures: period_ns=8.474 setup_slack_ns=0.2861 hold_slack_ns=0.096964
    x11  figures: period_ns=8.474 setup_slack_ns=0.28259 hold_slack_ns=0.095761

Offsets at the placed tree of x11, slow and fast, in ns (``7_cts.log``),
with the port A branches that r16 carried and r17 does not:

==========  ====  ===========  ===========  ==========  ============
macro       port  func slow    func fast    clock slew  branch cells
==========  ====  ===========  ===========  ==========  ============
buffer 0    A     1.47         0.60         0.13        8
buffer 0    B     1.71         0.74         0.12
buffer 1    A     1.43         0.60         0.05        9
buffer 1    B     1.55         0.68         0.11
buffer 2    A     1.51         0.63         0.13        7
buffer 2    B     1.67         0.73         0.10
buffer 3    A     1.42         0.57         0.11        9
buffer 3    B     1.74         0.73         0.12
bank 0      A     1.44         0.62         0.12
bank 1      A     1.74         0.76         0.13
bank 2      A     1.47         0.62         0.09
bank 3      A     1.59         0.67         0.12
==========  ====  ===========  ===========  ==========  ============

Buffer 3's clock mux stands 1.7 mm from its macro and about 2 mm from the
clk_nand pad, so its clk_nand gate could not be hung early enough to take
back the nine branch cells: its port A registers sat 0.46 ns behind their
func latency (3.93 against 3.47 ns), and 35 of x11's 64 cells padded paths
from the sequencer into port A pin flops.

The NAND write-data budget
--------------------------

One more, different attempt was made at the ``tool:`` row on ``nand_io``'s
output budget, on r13's routed layout in a separate checkout. The generated
clock on the DQS bond pad was replaced by ``set_output_delay -clock clk_nand
-reference_pin [get_ports nand_dqs]`` on both edges with ``-add_delay``, the
form that sign-off's ``at_mean_arrival`` writes after the tree. In a timer session the
edges were the ones that the specification states, but clk_nand had no
arrival at the port:

::

    report_arrival [get_ports nand_dqs]     (nand_dqs_rd ^) r 0.00:0.00
    IO_BOND_u_pad_nand_dqs.u_cell/pad       (clk_nand ^) r 12.64:14.13 slow
    0.000   10.000   clock network delay (propagated)
    -11.837 slack (VIOLATED)   setup, slow

The read strobe's own clock on the same port stops clk_nand there; with the
read strobe deleted, as a test only, clk_nand reached the port and the slow
write window read +2.002 ns setup and +0.268 ns hold. Sign-off then no longer
timed the write data at all (its slack item passed on the ``nand_ck`` rows
alone), and the budget item failed for a new reason:

::

    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: the clock does not reach the
        -reference_pin, so the port is not timed (is case analysis set after at_mean_arrival?)
    fail paths: 3 of 39 exceptions match no path in any mode

The change was not kept, and the row stays with this attempt named.

Not checked
-----------

The trials' hold counts come from the flow's own timing and the census on the
nominal extraction. x6, x10 and x11 were taken through sign-off's slack and
clocks items, x11 also through electrical, routing and antenna, and x12 to
x14 through slack and power; none through the whole sign-off. r16 and r17
are the whole checks.
