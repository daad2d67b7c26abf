Oatmeal-BCH design plan
=======================

Oatmeal-BCH sits between a host processor and two MLC NAND dies in one
package. The host reads and writes 1,024-byte sectors over a 16-bit
valid/ready bus, and the chip stores each sector with 4 metadata bytes as one
binary BCH codeword over GF(2^14) that corrects 16 bits, with 28 parity bytes.
When a read needs many corrections or fails, the chip moves that page type's
read threshold and reads the page again, and it remembers the offset that
worked for each block. The chip is one flat core inside a 64-pad ring on IHP
SG13G2, with eight SRAM macros, and runs its decoder at 118 MHz.

The ports, commands and registers are in :doc:`interface`, the unit ports in
:doc:`units`, and the decode control, infrastructure and NAND side each have a
chapter of their own (:doc:`decode_control`, :doc:`infrastructure`,
:doc:`nand`).

Data flow
---------

A read passes five steps, and each step owns one codeword buffer at a time.

1. The sequencer senses the page in the die (array read), then moves the
   sector's 1,056 bytes over NV-DDR into a buffer through port A.
2. The syndrome unit reads the buffer through port B at ``P`` bits a cycle and
   computes the 16 odd syndromes. The even ones are their squares.
3. Berlekamp-Massey turns the syndromes into the error locator in about 300
   cycles. It holds no buffer port.
4. Chien search evaluates the locator at ``P`` positions a cycle in stream
   order while port B streams the same buffer to the host, and inverts the
   flagged bits on the way out. It counts the errors by direction, and counts
   roots in the parity bytes without draining them.
5. The tracker takes the counts and decides: a final status, or a reread at a
   new offset (see "Read tracking" in :doc:`interface`). A good decode stores
   its offset in the block's history record.

Four buffers let a NAND transfer, a syndrome pass, a Chien drain and a reread
run at once. A program runs the other way: host words pass the encoder (``P``
bits a cycle, a 224-bit remainder) into a buffer through port B, and the
sequencer sends the codeword from port A. Program words are taken from the
host only once a buffer is granted for the sector.

Sizing
^^^^^^

The sizing parameter ``P`` sets the bits a cycle of syndrome, Chien and encoder.
One codeword takes ``8448 / P`` core cycles in each unit: 1,056 cycles (8.95 us,
944 Mb/s) at ``P = 8``. The NAND bus moves a codeword in 528 NAND cycles
(10.56 us, 1,246 core cycles), and the host bus moves the 514 words of a sector
in 10.28 us, so every ``P`` from 7 to 12 keeps pace. ``P`` is chosen after the
first synthesis to bring the cell count nearest 31,000.

The workload figure is the mean core cycles between the last words of
successive sectors at the host port, measured from the fourth sector on over at
least 64 sectors from both dies. Its limit of 1,300 cycles leaves about 4% over
the NAND bus for page commands and turnarounds.

Memories
--------

=================  ====================================  =====  =========================================
instance           macro                                 count  use
=================  ====================================  =====  =========================================
``u_buf[0..3]``    ``RM_IHPSG13_2P_512x32_c2_bm_bist``   4      one codeword each (264 words), port A on
                                                                the buffer clock, port B on clk_core
``u_hist[0..3]``   ``RM_IHPSG13_1P_512x64_c2_bm_bist``   4      history records, two 32-bit records a word
=================  ====================================  =====  =========================================

A record's index is ``{die, block[10:0]}``. Bank is index bits 11:10, word
index bits 9:1 and half index bit 0; a record is written with the bit mask of
its half. Every macro output is registered in a flop beside its pins, with no
logic in front of it, because the read access takes about 6.6 ns of the
8.47 ns period at the slow corner. Each macro's ``A_DLY`` and ``B_DLY`` are tied
high, as the datasheet asks.

Clocks
------

=================  ===============  =========  =================================================
clock              source           period     reaches
=================  ===============  =========  =================================================
``clk_core``       pad, left edge   8.474 ns   decoder, encoder, tracker, decode control, port B,
                                               history banks, BIST, and port A in bist mode
``clk_nand``       pad, left edge   20 ns      sequencer, NAND PHY, buffer port A
``nand_ck``        ``nand_we_n``    20 ns      NV-DDR CLK, forwarded from clk_nand
``nand_dqs_wr``    ``nand_dqs``     20 ns      write strobe, delayed from the DQ launch
``nand_dqs_rd``    ``nand_dqs``     20 ns      read strobe from the die, delayed for capture
``clk_host``       pad, bottom row  20 ns      host interface
``clk_ring``       pad, right edge  100 ns     register ring
=================  ===============  =========  =================================================

The pad clocks are mutually asynchronous. Each crossing uses a two-flop
synchronizer, a Gray-coded asynchronous FIFO or a handshake, and buffer
ownership passes by handshake (see :doc:`infrastructure`).

The macros time ``DOUT`` from ``A_CLK`` and ``B_CLK`` only, and select their
BIST inputs with a plain mux inside. Each buffer's ``A_CLK`` therefore comes
from a glitch-free clock mux that selects clk_core in BIST and in test mode.
``A_BIST_CLK`` shares the net of ``A_CLK``, and the port A pin flops and the
collar's port A half take the same mux output through a longer branch (see
SRAM clock offset). In BIST, port A is then timed as a clk_core path.

Resets and modes
----------------

``rst_n`` asserts asynchronously and releases through a reset synchronizer in
each domain. Three ring bits reset the core, NAND and host domains alone, and
each also resets the partner ends of the crossings into that domain.
:doc:`interface` gives what each reset does at the ports.

============  ==============================  ==========================================================
mode          constraints                     what runs
============  ==============================  ==========================================================
func          ``constraints/func.sdc``        every clock at its own period
bist          ``constraints/bist.sdc``        as func, with the BIST inputs of the macros selected and
                                              port A on clk_core
scan_shift    ``constraints/scan_shift.sdc``  ``test_mode`` and ``scan_en`` high, every domain on the
                                              clk_core pad at 50 ns
============  ==============================  ==========================================================

Pad ring
--------

The package substrate is reused, so the pad order is fixed. The bottom row
holds the NAND group and then the host group, each in signal order, with the
two I/O supply pairs among them. Left to right:

``nand_io[0..7]``, ``nand_dqs``, IOVDD, IOVSS, ``nand_we_n``, ``nand_re_n``,
``nand_cle``, ``nand_ale``, ``nand_wp_n``, ``nand_ce_n[0..1]``,
``nand_rb_n[0..1]``, ``clk_host``, ``host_wvalid``, ``host_wready``,
``host_rvalid``, ``host_rready``, ``host_data[0..7]``, IOVDD, IOVSS,
``host_data[8..15]``.

That is 43 pads. The left edge holds ``clk_core``, ``clk_nand``, ``rst_n``,
``test_mode`` and ``scan_en`` with one VDD/VSS and one IOVDD/IOVSS pair. The
right edge holds ``clk_ring``, ``ring_sdi``, ``ring_upd`` and ``ring_sdo`` with
one pair of each. The top edge holds two VDD and two VSS pads at a third and
two thirds of the width. Every pad is a kit I/O cell: ``sg13g2_IOPadIn`` for
inputs, ``sg13g2_IOPadOut16mA`` for outputs and ``sg13g2_IOPadInOut16mA`` for
``host_data``, ``nand_io`` and ``nand_dqs``.

Floorplan
---------

The bottom row sets the die width. With 180 um corners, 180 um deep pads, 80 um
pad pitch and 140 um from the pad ring to the die edge for the bond pads and the
seal ring, the die is 2 x 140 + 2 x 180 + 43 x 80 = 4,080 um wide. The core
leaves 40 um inside the pads on each side for the core power ring, so it is
3,360 um wide.

The eight macros take 1.203 mm2 (four buffers of 685.5 x 219.8 um and four
banks of 784.5 x 191.3 um). Utilization counts placed standard cells (clock
tree and repair buffers in, fill and decap out) with the macros over the core
area, and its target is 53%. The core height is

    H = (A_macros + A_cells) / (0.53 x 3,360 um)

so each 0.1 mm2 of standard cells adds 56 um. The first full pass measures
``A_cells`` and fixes ``H``, which then joins the limits at RTL freeze.

The first full passes fixed the outline. From commit 6e7173a on, the core is
3,366.0 x 1,236.1 um and the die 4,086.0 x 1,956.1 um, 6 um wider than the
derivation above, because each supply pad of the bottom row needs a 1 um I/O
filler on both sides to meet the kit's rules. Placed cells and macros fill 52%
of that core after detailed placement and 54% after routing, when the clock
trees and about 4,000 hold cells have been added (r11).

The core is laid out in four horizontal bands, from the bottom:

==============  ========  =============================================================
band            height    contents
==============  ========  =============================================================
I/O strip       ~100 um   NAND PHY under the NAND pads, host I/O flops under the host pads
buffer row      220 um    the four buffers, flipped (MX) so that their pins face up, with
                          channels of at least 60 um at both ends and in the middle
logic band      rest      syndrome, Chien and BM above the buffers, encoder and host FIFOs
                          to the right, sequencer and port A logic to the left, tracker,
                          ring and BIST controller in the middle, below the history row
history row     191 um    the four banks (R0) against the top edge, pins facing down
==============  ========  =============================================================

Only Metal5 crosses a macro, because the macros block Metal1 to Metal4, so the
Chien XOR trees are placed at reduced density. The history banks span about
3,140 um; the farthest is up to 1.7 mm from the tracker, so the retry path
carries one transport stage each way (see :doc:`decode_control`).

Timing budgets
--------------

==========================================  ================================================
path                                        budget
==========================================  ================================================
SRAM read and write paths                   0.4 ns setup slack at the slow corner, with BIST
final error counts to the reread queued     7 core cycles at most
host inputs                                 9 ns max, 2 ns min, from clk_host at the pin
host outputs                                12 ns clock to out into 10 pF (8 ns output delay)
NAND writes                                 DQ valid 2.0 ns either side of each DQS edge, 8 pF
NAND reads                                  DQ edge-aligned to DQS within 1.0 ns
NAND command pins                           valid 2.0 ns either side of CLK's rising edge
ring                                        40 ns input and output delay, 10 pF
==========================================  ================================================

Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and
fast corners, with 0.25 ns setup and 50 ps hold uncertainty and 5% OCV.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 is fed from the eight core supply pads.
Its two wires are 10 um wide and 3 um apart, but for the outer wire's
TopMetal2 sides (north and south), which the final stage narrows to 8 um on
their inner side, so that the TopMetal2 pair stands 5 um apart: beside a
TopMetal2 line wider than 5 um the kit's layout rules ask for 5 um of space
over a run of more than 50 um (section 5.25 TopMetal2, rule TM2.bR), and
TopMetal1 has no such rule. The vias on that wire keep their 10 um TopMetal2
pads, which stand 2 um into the gap over 6 or 10 um, and so do the pad stubs
that end on it. The wire is narrowed after routing because the layout tool's
repair steps move cells with the supply rails' sag in view, and a wider gap
drawn by the grid stage would have moved the vias that the density fill
keeps clear of; so only the TopMetal2 mask differs from a 10 um wire's
layout. ``checks/wide_space.py`` measures the rule on each final GDS.
TopMetal1 straps run vertically and TopMetal2 straps horizontally over the core
and the macros. Metal5 straps cross each macro's Metal4 supply pins in a macro
grid and leave Metal5 tracks free between them. Standard-cell rails are on
Metal1. The static drop limit is 3% of the supply on each core rail; the chip
is flat, so the whole limit belongs to this level.

Clock trees
-----------

Each pad clock drives one tree from its pad cell's output. clk_core enters on
the left and reaches the logic band, the SRAM clock pins and, through the test
muxes, every other domain, so the tree builder balances the domains against
each other for scan shift as well as within each domain. The builder's leaves
take at most eight sinks within 60 um, its buffers stand at most 600 um apart,
and only the root levels get a non-default rule. The SRAM clock pins are
taken off the trees before they are built and hang on them afterwards, ahead
of their pin flops (see SRAM clock offset). ``scan_en`` gets a buffer tree of
its own.

The NAND PHY's registers sit in the I/O strip next to their pads. Their region
is released once they are placed, so that the tree's leaf buffers can stand
beside them. Each edge of clk_nand and of the read strobe then has a branch of
its own. The pad input cells pass a falling edge about 1.1 ns later than a
rising one at the slow corner (0.9 ns at the fast corner), so the falling-edge
registers of each clock sit that far from the rising-edge ones. The write
strobe, CLK and the falling read strobe pass the same pads, so each half of a
DDR bit stays aligned with its own strobe edge, and the sign-off configuration
lists the smaller group of each clock as clocked apart.

The plan and the measured trees (run r11, placement and tree of commit
d833c7e, unless a row names another run; slow corner, functional mode unless
named):

===========================================  ==============  ======================================
figure                                       plan            measured
===========================================  ==============  ======================================
levels of the clk_core tree                  about 20        19
clk_core latency at the registers            3.0 to 3.5 ns   3.16 to 3.39 ns
spread within clk_core, registers            0.3 ns          0.23 ns
SRAM clock pins ahead of their pin flops     1.2 ns slow,    1.52 to 1.83 ns slow, 0.60 to 0.72 ns
                                             0.6 ns fast     fast, every port and mode (r16)
clk_host, clk_ring latency                   under clk_core  1.61 to 1.70 ns, 1.94 to 2.09 ns
clk_nand rising / falling edge               within 0.6 ns   2.85 to 3.43 ns / 3.84 to 3.87 ns
read strobe rising / falling edge            within 0.6 ns   7.00 to 7.03 ns / 8.44 to 8.49 ns
every domain in scan shift                   within 0.5 ns   3.05 to 3.57 ns (falling edge aside)
clock slew at a register, typical corner     150 ps          57 ps in a trial on the placed design
===========================================  ==============  ======================================

SRAM clock offset
^^^^^^^^^^^^^^^^^

The macros latch address, data and mask well after the edge at their clock
pin, and they need 0.8 to 1.1 ns of hold there at the slow corner. A pin flop
launches 0.32 ns after its own clock (``sg13g2_sdfrbpq_1``, earliest and
derated by 5% at the slow corner; 0.15 ns at the fast corner). With the macro
clock balanced to its pin flops, as in release 1.0, every such input took two
or three delay cells.
From release 1.1 every macro clock pin arrives earlier than its own pin flops
by a designed offset, in every mode and at both corners, and the macro's
outputs gain the same time.

The offset is bounded from below by the worst input hold and from above by
the hold of the flops that capture the macro outputs at the fast corner. The
bounds below take the worst hold of the macro Liberty over 0.05 to 0.2 ns of
clock slew at the macro pin and 0.03 to 0.1 ns at the data pins, the pin
flop's earliest clock to output derated by 5%, 50 ps of hold uncertainty and
5% OCV on the clock paths below the tap. The "with flow margin" column adds
the 0.1 ns that the flow keeps in hand at hold repair. The setup floor of
0.4 ns on the macro inputs bounds the offset at about 7 ns, far above any
tree, so the enables, which need up to 0.5 ns of setup at the slow corner, do
not limit it. The outputs pass 0.4 ns of setup slack at any offset from 0,
and the capture flops' hold at the fast corner bounds the offset at 2.4 ns.

.. include:: sram_offset.inc

So the offset must lie between 0.90 ns (1.00 ns with the flow margin) and
about 5 ns at the slow corner, and between 0.42 ns (0.52 ns) and 2.39 ns at
the fast corner. Clock buffers scale by about 2.3 from the fast corner to the
slow one, so the fast corner binds. The target is at least 1.2 ns at the
slow corner and 0.6 ns at the fast one on the placed tree, required of every
tap at both corners, which leaves room for routed clock wires that come out
faster than the estimates. An address input then keeps about 0.2 ns of hold
with no padding, and the outputs gain the offset in setup.

The clock tree stage builds the offset by script (``flow/macro_clock.tcl``):

#. Before the trees are built, each port's clock pins (``A_CLK`` with
   ``A_BIST_CLK``, ``B_CLK`` with ``B_BIST_CLK``) are taken off their net,
   so the tree builder balances the pin flops alone.
#. The branch behind each buffer's port A clock mux is the most that port A
   can gain, because its pins must hang behind the mux. It takes
   ``sg13g2_buf_2`` cells at the mux output, one at a time, until it holds the
   target and the delay of the tap's repeaters at both corners (seven to nine
   cells in r16). The mux's clk_nand gate is then hung higher on the clk_nand
   tree until the port A registers are back at their func latency, and its
   clk_core gate and test mux input higher on the clk_core tree until port A
   meets port B's pin flops in bist and scan shift. These taps use
   ``sg13g2_buf_16`` repeaters every 800 um and never rise above the clk_nand
   test mux or the clk_core pad. Without them port A sat 1.2 to 2 ns behind
   the rest of clk_core in bist, which took 134 hold cells in release 1.0.
#. Each port's pins are hung, through an ``sg13g2_buf_8`` of their own and a
   repeater every 400 um, on the lowest net of their pin flops' shared clock
   path that gives at least the target at both corners. For port A that path
   ends at the clock mux output, so ``A_CLK`` and ``A_BIST_CLK`` stay one net
   behind the mux, and the mux stops and switches the macro and its pin flops
   together. The repeaters hold the macro pin slew near 0.1 ns.
#. The tap and branch cells are marked do-not-touch, so no later repair
   sizes, moves or buffers them, and the routed ECO keeps the offset.

A mux that stands far from the clk_nand pad cannot be hung early enough on
the clk_nand tree to take back its whole branch. Buffer 3's mux stands about
2 mm from that pad, and its port A registers stay 0.46 ns behind the rest of
clk_nand in func, which costs hold padding on the paths from the sequencer
into those pin flops only.

The taps carry the clock over millimetres at its full rate. In r16 their 82
cells took 0.85 mW at the typical corner, against 0.14 mW that the hold cells
they replaced had taken, so the chip's power rose by 0.3%. Smaller tap cells
(r15) and a layout without the port A branches and mux taps (r17) left the
power above release 1.0's too.

The collars clock the ``B_BIST_*`` inputs from port B's own clock, so no
collar flop drives a port B pin from port A's mux. The project's floorplan
check traces every macro clock pin of the final layout back to its mux (port
A) or the clk_core pad (port B and the banks) and checks that each port's two
clock pins share a net.

The offsets, macro pin slews and SRAM slacks of the release layout, from
``make sram-table`` on run r16, one session for each mode and corner on the
hand-off parasitics. Hold and setup are the worst slack of each pin group's
inputs, in ns; output setup and hold are those of the flops that capture the
macro's data outputs. No macro input carries a hold cell.

.. include:: sram_clock_offsets.inc

Hold cells
^^^^^^^^^^

Hold repair pads only the ends under its 0.1 ns margin, the scan chains are
ordered so that flops on one leaf buffer are neighbours, and the scan flops'
data inputs are left untimed in scan shift, where they capture nothing. With
the SRAM clock offset these took the hold cells from 4,057 in release 1.0 to
64 (``make hold-census``, which groups each cell by the end of its chain):

==================================  ============  ============
end of the chain                    1.0 (r13)     1.1 (r16)
==================================  ============  ============
SRAM data and mask inputs           1,673         0
SRAM BIST inputs                    377           0
SRAM address inputs                 305           0
SRAM enables                        39            0
scan inputs                         813           17
functional register data pins       728           47
synchronizer data pins              118           0
reset removal                       4             0
all                                 4,057         64
==================================  ============  ============

Of the 64, 35 pad the paths from the sequencer into port A pin flops that
sit late in func behind their lengthened branch, 17 pad scan inputs (9 of
them from the ``host_data`` pads), and 8 pad the ring inputs, whose tree
reaches the registers about 2 ns after the pad against an input hold of
0 ns.

Test
----

In test mode the clock muxes put every domain on the clk_core pad, resets come
straight from ``rst_n``, and the clock gates are on. Four scan chains of equal
length (within 5%) run from ``host_data[3:0]`` to ``host_data[7:4]``. The chains
are stitched by location after global placement and never end on the first
stage of a synchronizer. ``test_mode`` alone sets the pads so that shift
patterns never reach the dies. Memory BIST is described in
:doc:`infrastructure`.

RTL freeze
----------

The RTL is frozen at commit 6e7173a, after the first full passes. Any later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit. Two have been made since: the reset synchronizers keep
their test bypass as a kit mux (6262ff7, for the crossing report), and the
BIST collars compare by the controller's read (f923bf6, for the failing
stuck-enable test). The outline stayed as frozen.

Release 1.2: functional ECO of the walk
---------------------------------------

Release 1.2 changes one rule of the tracker and nothing else: a failed-decode
walk entry equal to the offset just sensed for the sector is skipped (see
"Skipped walk entries" in :doc:`interface`). The change is made on the routed
layout of release 1.1, as a functional ECO, and the RTL and testbench of 1.1
stay as they are.

Change
^^^^^^

``eco/walk_rtl.patch`` changes ``thr_track`` only: it forms the walk entry
after the current one beside it, compares the current entry after saturation
with ``tag_current``, takes the next entry when they are equal, and then
moves ``decide_walk`` on by two. ``eco/walk_tb.patch`` makes the testbench's
reference tracker skip the same entries and adds the bench run ``walk``.
``make walk-sources`` copies ``rtl/`` and ``tb/`` to ``build/walk/`` and applies
the patches there; a patch that does not apply exactly stops the build.

Only the next state of two register groups changes: ``hold_target[5:0]``
(the reread's offset) and ``decide_walk[3:0]`` (the walk position returned to
the tag). No register is added or removed, so the scan chains, their lengths
and the clock trees stay as they are.

ECO stage
^^^^^^^^^

The stage reads the routed, filled database of release 1.1 (``final.odb``,
rebuilt by ``make`` from the unchanged 1.1 scripts) and runs these steps in
one script:

1. Synthesize the patched RTL with the unchanged synthesis script.
2. Find the changed registers by name: each register's next-state function
   and each output port of the new netlist is compared with 1.1's
   synthesized netlist, rebuilt by the same script, with registers, ports and
   macro pins of the same name taken as the cut. Neither netlist has scan
   chains yet, so the layout's scan pins play no part. The stage stops if a
   register was added or removed, if the comparison gives no answer, or if
   the changed set differs from the two groups above.
3. Copy the fan-in cone of each changed register's data input from the new
   netlist into the database, back to registers, ports and macro outputs,
   with new instance and net names (prefix ``eco_walk_``). Nets of the cone
   that the 1.1 layout already drives with the same function (the registers'
   outputs) are joined to the existing net; the rest is new.
4. Move each changed register's data pin to the copied cone. The gates of
   the old cones that then drive nothing are removed, and each removed
   instance is named in the sign-off configuration's ``frozen`` exceptions
   with its reason.
5. Place the new cells beside their loads. The routed layout has a filler
   cell on every free site, so the fillers under a new cell are removed
   first, and each removed filler is named in the ``frozen`` exceptions.
   Every start cell is locked, and only new cells are legalized, so no start
   cell moves. The sites that removed cells leave and the gaps beside new
   cells get fillers again.
6. Global route incrementally, destroy the wires of every net whose pins
   changed, detailed route, repair antennas, and route again where repair
   added diodes. Nets joined to the new cone (register outputs such as
   ``tag_current``) are among them, so rerouted wires can run far from the
   new cells.
7. Time each corner on the scaled extraction, as the routed ECO of 1.1
   does, and repair setup, slew and hold on the paths through the new cells
   and through every net whose pins changed, with new cells only. No start
   cell is resized.
8. Write the change list (cells added, removed and resized; nets rerouted)
   and a picture of the changed region with the new cells marked.

The final database, DEF and netlist then come from 1.1's final stage, and the
GDS stream and views from 1.1's scripts. The filler stage of 1.1 is not run
again. Metal fill is drawn again only in the changed region, which the ECO
stage writes as the outlines of the new cells and of every rerouted net, so
it covers each joined net over its whole length. The fill step stops unless
every Metal1 to Metal5 shape that differs between 1.1's stream and the ECO's
lies inside that region. On Metal1 to Metal5 it drops 1.1's fill in the
region, grown by 5 um, and draws it again there on 1.1's grid with 1.1's
rules; 1.1's fill is kept everywhere else. It also stops unless the instance
outlines, TopMetal1 and TopMetal2 equal 1.1's, and copies Activ, GatPoly,
TopMetal1 and TopMetal2 fill from 1.1. The power grid is not touched.

Sign-off
^^^^^^^^

``signoff/oatmeal_walk.toml`` signs off the ECO's layout against the patched
RTL and bench (``design_walk.json``) and the resynthesized netlist, with a
``frozen`` table whose start is the rebuilt 1.1 final database. It keeps
ports, pins, pin order, outline, clock tree and placement, and the grid
layers. Its targets: no start cell moved, equivalence and RTL checks against
the patched RTL, every check that passes on 1.1 with the same limits, setup
and hold in every mode and corner no more than 20 ps below 1.1's, hold cells
at most 64 plus those on paths through the new cells (counted by the hold
census), BIST and scan shift on the ECO'd netlist, and the bench figure and
BIST cycles unchanged. The two checks that 1.1 leaves open stay in
``signoff/pending`` for the ECO too.

Release 1.3: spare cells
------------------------

Releases 1.0 to 1.2 carry no spare cells, so any fix to them needs every
mask. Release 1.3 lays release 1.2's function out anew, from synthesis, with
islands of spare cells over the whole core. A fault found after 1.3 can then
be fixed by the metal and via masks alone: the change disconnects spare inputs
from their tie cells and wires the spares into the logic. The RTL and
testbench are those of 1.2 (``rtl/`` with ``eco/walk_rtl.patch``, ``tb/``
with ``eco/walk_tb.patch``), and the spare cells exist in the layout only.

Spare cells
^^^^^^^^^^^

Every island holds the same mix. It is chosen from the functions of the
cones that changes to this block have touched. The tracker's saturating
adders and comparators and the cones of release 1.2's changed registers are
built mostly from inverters, NAND2, NOR2, AOI21, OAI21, AOI22, XNOR2 and XOR2,
with some NOR2 with an inverted input and buffers. A metal-only change also
needs a state bit, a multiplexer and a strong buffer for a long net.

===============================  ====================  =====  ==========
function                         cell                  count  width, um
===============================  ====================  =====  ==========
state bit (scan flop, reset)     ``sg13g2_sdfrbp_1``   1      18.24
inverter                         ``sg13g2_inv_1``      2      1.44
NAND2                            ``sg13g2_nand2_1``    2      1.92
NOR2                             ``sg13g2_nor2_1``     2      1.92
AND-OR-invert (AOI21)            ``sg13g2_a21oi_1``    2      2.40
OR-AND-invert (OAI21)            ``sg13g2_o21ai_1``    2      2.40
AOI22                            ``sg13g2_a22oi_1``    1      2.88
XOR2                             ``sg13g2_xor2_1``     1      3.84
XNOR2                            ``sg13g2_xnor2_1``    1      3.84
NOR2, one input inverted         ``sg13g2_nor2b_1``    1      2.40
multiplexer                      ``sg13g2_mux2_1``     1      4.80
buffer for a long net            ``sg13g2_buf_4``      1      3.84
tie low                          ``sg13g2_tielo``      5      1.92
tie high                         ``sg13g2_tiehi``      1      1.92
===============================  ====================  =====  ==========

An island is 16 gates and one flip-flop with six tie cells, 149 sites
(71.52 um of row, 270 um2), stacked in three rows about 25 um long so that it
also fits the 29.6 um of rows in each gap of the history row. Every input is
tied low except the flip-flop's ``RESET_B``, which is tied high, so an unused
flip-flop keeps its power-up value with its reset released. Each tie cell
drives at most eight inputs of its own island (Liberty's fanout limit), and
no input is tied straight to a rail. Outputs are left open. Every spare and
tie cell is named ``spare_<island>_<cell>_<index>``, with the cell name
without its library prefix (``spare_12_nand2_1_0`` is the first NAND2 of
island 12), and each tie net takes the name of its tie cell.

The spare flip-flop's clock pin is tied low, off every clock tree. A tree
load on every island would add about 90 clock pins to the balanced clk_core
tree and their clock power to every cycle, for flip-flops that may never be
used, and islands in the I/O strip stand among the clk_nand and clk_host
branches. A change that uses one joins its clock pin to a leaf net of the
clock domain that it serves. A leaf then carries a ninth sink, so the change
must be timed at both corners with its new wire, and its frozen check can't
keep the clock tree. The spare flip-flops' ``SCE`` and ``SCD`` are tied low
and they stand on no scan chain, so the four chains keep their length. A
change that adds a state bit leaves it off the chains.

Islands
^^^^^^^

The islands stand on a diamond lattice of 170 um over the whole core, with
centres at (170 i, 170 j) from the core's lower left corner for i + j even,
so every point of an open area lies within 170 um of a centre. A lattice
point that falls on a macro or its keep-out moves to the nearest place where
all three rows run outside the placement blockages, which puts islands in
the I/O strip (the NAND PHY's region included), the logic band and the gaps
of the history row. An island that lands within 85 um of one already placed is
dropped. The stage then samples every row each 10 um and adds an island at
the farthest sample until every sample lies within 180 um of a centre. The
20 um left cover the island's own size and the space between samples.

Around the walk's registers the lattice is completed to a square one: within
450 um of the point where ``hold_target`` and ``decide_walk`` sat in r18
(1,685, 1,285 um on the die), an island also stands at every point with
i + j odd, unless it lands within 60 um of another. Every point within
150 um of that spot then has at least four islands within 300 um, which is
64 gates and four flip-flops. A W6 or W9 fix that rebuilds the saturating
step of ``hold_target`` needs more XOR and XNOR gates than four islands hold
(about six of each), so it must build the rest from NAND2, NOR2 and the
AND-OR gates, or reach further islands. That is listed as a weakness.

The plan's first count on r18's rows was about 94 islands. The channels of
the buffer row carry partial placement blockages, under which the placement
check takes a fixed cell for a fault, so the stage keeps islands out of them.
Their lattice points then move to the I/O strip, and the fill-in adds ten
more. r19 has 101 islands, 27,305 um2 or 0.66% of the core, and a
utilization of 52.80%, below the 53% limit with little to spare, so the
margin is read from every run's utilization figure.

The islands are placed and fixed in a stage of their own after the power
grid and before global placement, so the logic places around them. Every
spare cell, tie cell and tie net is marked ``dont_touch``, and scan stitching
skips every ``spare_`` cell. No repair, resizing, buffering or hold stage then
uses, moves or removes a spare. No timing path starts or ends at a spare,
because the flip-flops' clocks are tied and the gates drive nothing. The
islands take about 2% of the sites of the I/O strip and none of the buffer
row's channels.

Targets
^^^^^^^

The project's spare check (``checks/spare_check.py``) measures these on the
final layout's DEF:

- Utilization after routing at most 53%, counted as the floorplan check
  counts it: every standard cell but fill, decap and tap cells, and the
  macros, over the core area. r18 reached 52.30%.
- Every standard cell of the core, fill aside, has one island that holds the
  whole mix, by cell name, within 200 um. The distance runs from the cell's
  centre to the farthest corner of the box around the island's cell centres
  (Manhattan), so every function of that island lies within it.
- Each of the ten walk registers (``hold_target[5:0]`` and
  ``decide_walk[3:0]``, which release 1.2 changed and a W6 or W9 fix would
  change again) has whole islands holding at least 40 spare gates and 4 spare
  flip-flops within 300 um, measured the same way. The check also reports
  the figure from the centroid of all the tracker's registers.

It also checks that every spare is intact: each island holds exactly the mix,
every spare is fixed, every input is on a tie cell of its own island (high
only where the mix says so), no tie drives more than eight inputs or a cell
outside its island, and no spare output is connected. It reports the islands,
the count and area by function, the worst distance and where, and the spares
near the walk. It must fail on the final layout with the island nearest the
core's centre taken out, and ``make spare-signoff`` runs that case.

Use in a change
^^^^^^^^^^^^^^^

A metal-only change cuts a spare input's wire to its tie, joins the input to
the logic, and routes the changed nets on the routed database with every
cell in place. It must not repair antennas with diodes, which are cells: the
router's layer changes must clear them. The dead-gate sweep of release 1.2's
ECO stage would remove every spare, because spares drive nothing, so an ECO
stage on 1.3 sweeps only its own changed cone.

A rehearsal on a copy of 1.3's final database puts the two inverters of one
island in series into one non-critical functional net, with metal and vias
only, routes it, and passes sign-off's ``frozen`` check with ``base_layers``,
ports, pins, pin order, outline and clock tree kept, and its equivalence
check. It proves that the islands can be reached and the ties cut without a
change below Metal1. Since the two inverters keep the net's function, the
equivalence check proves only that no other net changed. The rehearsal is
not timed, DRC-checked or compared by LVS, and it ships no layout.

Sign-off of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^

``signoff/oatmeal_spare.toml`` signs off the new layout against the patched
RTL and bench and its own synthesis, with a ``frozen`` table whose start is
release 1.2's final database and which keeps ports, pins, pin order and
outline, so the package, pads and pin shapes stay those of 1.2. The spare
flip-flops have no register in the RTL. They are listed as inserted at
layout, like scan, so that equivalence and the RTL check compare the
functional mode, in which no spare drives anything. No constraint names a
spare cell.

The targets: every check that passes in r18 passes, and the mission's targets
hold. Setup and hold at both corners are no more than 0.1 ns below r18's, and
power at the typical corner no more than 1% above r18's (124.37 mW). A figure
outside these is a miss, and the run record names its paths or cells and the
cause. The hold census counts at most 128 hold cells. The bench figure and
BIST cycles stay those of 1.2, and the bench runs ``walk``, ``walk_edge`` and
``retry`` pass on 1.3's synthesized and routed netlists
(``tools/walk_gatesim.sh``). Only the two rows that 1.2 carries stay in
``signoff/pending``.

Release 1.4: metal-only ECO of the walk at the edges
----------------------------------------------------

Release 1.4 fixes the two walk faults nearest a change after tape-out, W6 and
W9 (the walk at a saturation edge), by the rules of "Saturation edges" in the
interface chapter. It changes only the metal and via layers of release 1.3's
routed layout, with its spare cells. The RTL is 1.1's with four patches:
``eco/walk_rtl.patch`` and ``eco/walk_tb.patch`` of 1.2, then
``eco/edge_rtl.patch`` (the tracker) and ``eco/edge_tb.patch`` (the reference
tracker and the directed cases).

Rule
^^^^

Three conditions are decided from the tag and the tracker alone, so no
sector needs a new bit:

- a heavy step that saturates back to the offset just sensed clears the
  room for a reread (``reread_room`` in place of ``under_limit``), so the
  copy ends ``FINAL`` (W9);
- a walk entry beyond an edge before saturation is skipped like one equal
  to the offset just sensed (W6);
- where the entry equals the offset just sensed and the next lies beyond an
  edge, ``hold_target`` takes the offset just sensed stepped one further from
  that edge instead of the next entry (W6). Only a failed decode with room
  for a reread loads ``hold_target`` this way.

The path from the final counts to the queued reread keeps its seven cycles,
because every change sits in the cycle that already decides and loads
``hold_target``.

The full W6 rule, under which no walk entry ever senses an edge offset twice,
can't be built from these spares with timing met:

- An edge offset reached by a heavy step is known only from a per-sector bit.
  It would ride with the tag through the decoder's four buffers, sixteen
  slots, the tag register and the 33-bit reread word. That is about 24
  flip-flops on the clk_core tree, against four spare flip-flops within
  300 um of the tracker, and a change of the reread word's width that no
  metal change can make.
- The entry that follows an entry skipped beyond an edge can equal the
  offset just sensed. Skipping it too needs that entry compared with
  ``tag_current``. The 1.3 netlist holds the next entry only inside
  ``hold_target``'s data mux, which settles 2.3 ns before the clock edge at
  the slow corner (r19). Three mappings were estimated. The compare after
  the mux (17 gates, four levels and a mux, 10 islands) reaches the edge
  with about 0.25 ns left, below the 0.40 ns that keeps 1.3's worst slack
  within 0.1 ns. Building the next entry anew from ``tag_first`` (an adder and
  saturation, about 35 gates) needs twelve XOR and XNOR gates more. The
  nearest islands alone (56 and 77, 85 to 90 um away) hold two XOR and two
  XNOR gates, too few for the compare. That case stays a listed repeat of
  the offset just sensed (interface, "Saturation edges").

Patch points
^^^^^^^^^^^^

``flow/edge_points.py`` simulates the fan-in of the tracker's 322 registers
in 1.3's routed netlist on 4,096 random vectors, biased toward the edges and
the skip, and names the nets that carry each signal of the RTL's decision or
its inverse. It also compares every tracker register's next state between two
netlists. 61 registers differ between 1.3's netlist and the synthesized 1.4
RTL. With the change of ``eco/edge_gates.txt`` applied, none differ. The
equivalence check of the ECO's final netlist against the synthesized 1.4 RTL
is the proof.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - pins of 1.3
     - net and signal
     - new net
   * - ``_38049_/A`` (reread_now), ``_42975_/B`` (status kind),
       ``_48227_/A_N`` (keep)
     - ``_02686_``, ``!under_limit``
     - ``!reread_room``: ``!under_limit``, or a decode that did not fail at
       +31 stepping up or at -32 stepping down
   * - ``_44296_/B``, ``_44317_/B_N`` (selects of the next and the walk
       entry, and the walk step)
     - ``_08938_``, ``!(walk_offset == tag_current)``
     - ``!walk_skip``, also false beyond an edge
   * - ``_44235_/C``, ``_44240_/A``, ``_44880_/A`` (heavy step of
       ``hold_target``)
     - ``_08877_``, ``!step_down``
     - for a failed decode, ``!(next entry above +31)``
   * - ``_44316_/A2``, ``_44323_/B1``, ``_44325_/A2`` (heavy branch of
       ``hold_target``)
     - ``_08887_``, ``heavy``
     - ``heavy``, or the step away
   * - ``_44296_/A`` (the next entry's select, which now reaches
       ``hold_target`` alone)
     - ``_08887_``, ``heavy``
     - ``heavy``, or the step away
   * - ``_46551_/A2`` (the walk step)
     - ``_08939_``, the next entry's select
     - a copy of the select from ``heavy`` and the new skip

The moved pins of the third to fifth rows reach ``hold_target`` alone, so
``decide_walk`` still counts the skip and ``direction_down`` still takes the
real step. A good decode has no reread and a ``FINAL`` kind with or without
room, so the room's edge term needs no ``heavy``, only the failed flag. The
new logic also reads ``tag_current``, the failed flag, ``_08917_`` and
``_08920_`` (the walk entry beyond +31 or -32), and ``_08958_`` and ``_08961_``
(the next entry beyond -32 or +31). Every start net keeps at least one load,
so no logic is left unused, no cell's output is cut and no input floats.

Mapping and binding
^^^^^^^^^^^^^^^^^^^

The change is 21 spare gates and 13 moved pins: the edge term of the room (14
gates, tag_current at +31 or -32 from early AND trees, chosen by the step's
direction through a mux, then the failed flag), the skip beyond an edge (two),
and the step away (five). The step away reuses ``hold_target``'s heavy branch,
which already adds or takes one from ``tag_current``: for a failed decode its
direction is the next entry's edge, and the branch is chosen in place of the
next entry. ``decide_walk`` takes its own copy of the next entry's select, so
that the select moved to the heavy branch reaches ``hold_target`` alone.
``flow/edge_bind.py`` aims each gate at the mean of its fixed pins (a start
net's driver, and three times each register or start pin that it drives) and
of its bound neighbours (twice), and binds it to the nearest free spare of
its kind, the gates with most fixed pins first, in 20 rounds. The table gives
the free spares within 300 um of the gates, island by island, with used/free
where a gate is bound, and the gates by function.

.. include:: edge_spares.inc

The ECO stage reads this binding, made from 1.3's final DEF, and writes it
into its change list. Each bound spare's inputs are taken off its tie
net, which keeps its other loads. No spare flip-flop is used, so no clock pin
joins a tree, and the frozen check keeps ``clock_tree``.

Estimated timing
^^^^^^^^^^^^^^^^

At the slow corner in r19, ``hold_target``'s data settle at 8.6 to 8.9 ns
against a required time of about 11.1 ns (slack +2.2 to +2.5), the skip
select (``_08938_``) at 7.8 ns, ``heavy`` at 6.4 ns and ``!under_limit`` at
5.4 ns. Two earlier mappings were tried on the routed layout with the stage
below, and both failed setup at the slow corner: a separate tag_current plus
or minus one with six muxes ahead of ``hold_target`` (42 gates on 10 islands,
-1.15 ns, then -1.52 ns with a ``buf_4`` on the direction), because its chain
of eight gates hopped between islands 170 to 340 um apart with 0.4 to 1.0 ns
a hop. A third mapping took the step away into the heavy branch but gated the
next entry's select after it (+0.50 ns at ``hold_target[1]``). The mapping
above puts the skip's two gates and the step away's gate in island 56, about
100 um from the tracker, and the ECO stage's timing of it in the release run
r20 reads:

===============================================  ==============  ===============
path at the slow corner                          before, ns      after, ns
===============================================  ==============  ===============
worst of func, flow's extraction, NAND windows   +1.248          +0.605
excluded
worst at ``hold_target`` and ``decide_*``        +2.19           +0.61
===============================================  ==============  ===============

The tracker's paths become the flow's worst (``decide_walk[2]``), 0.21 ns
above the 0.40 ns that sign-off's +0.502 ns (r19) less 0.1 ns allows. The
22-gate version before it read +0.747 ns, but drove the failed flag's
register with nine loads, one over the library's limit, which its
development sign-off found. Hold: ``tag_current`` reaches ``hold_target`` through at least the
existing heavy-step gates, and the stage reads +0.103 ns at the fast corner,
unchanged. A hold miss would be repaired with spare inverter pairs, counted
beside the census's 60, never by new cells.

ECO stage
^^^^^^^^^

``flow/edge_eco.tcl`` works on a copy of 1.3's final database. It binds the
gates, cuts their inputs from the tie nets, connects them, destroys the wires
of every net whose pins changed and routes them again incrementally, by metal
and vias. Antennas are cleared by metal bridges only (the router's bridge
mode, and repair by jumpers alone), since a diode or repeater is a new cell;
the target is none left. The changed region for fill is the box of every
bound spare and of every rerouted net's wire, grown by 5 um, and the fill
step stops if a metal shape differs from 1.3's outside it. The stage stops if any cell is added, removed, moved, turned or
changed. Fill is drawn again on the metal layers of the changed region only,
with 1.3's fill kept elsewhere, and every layer below Metal1 (fill included)
stays 1.3's. Then 1.3's export, stream and views run on 1.4's database.

The stage runs on 1.3's final database rebuilt by make, whose final DEF's
checksum is recorded against r19's. Before it, ``flow/edge_points.py`` checks
the change against the rebuilt netlist, and stops the build if any tracker
register differs from the synthesized 1.4 RTL, so a net name that no longer
carries its signal is caught.

Sign-off and checks
^^^^^^^^^^^^^^^^^^^

``signoff/oatmeal_edge.toml`` (``oatmeal-edge``) takes the locked limits,
``design_edge.json`` (the twice-patched RTL and bench) and the synthesized
twice-patched RTL as ``files.synth``. Its frozen check starts from 1.3's
final database rebuilt by make and keeps ``base_layers``, ports, pins,
pin_order, outline and ``clock_tree``. The spare check reports the spares
used (from the change list), checks every other spare intact, and reports the
reach after the change. The mask list (``checks/mask_list.py``) compares 1.3's
and 1.4's final GDS layer by layer and fails if a layer below Metal1 or the
seal ring changed.

Targets: every check that passes in r19 passes on ``oatmeal-edge``; setup
and hold at every corner no more than 0.1 ns below r19's, typical power no
more than 1% above 124.17 mW, 60 hold cells by the census; equivalence and
the RTL check against the twice-patched RTL; ``walk``, ``walk_edge``, ``retry``
and the directed edge cases on the patched RTL, its synthesized netlist and
1.4's routed netlist; gate-level simulation 24 of 24; bench figure and BIST
cycles unchanged; only 1.3's two rows in ``signoff/pending``.

Write strobe of r19
^^^^^^^^^^^^^^^^^^^

r19's write strobe reached the DQS pad 0.20 ns earlier than r18's. The
reading of both final databases (``checks/strobe_route.tcl``) found the
cause in global placement, not in the islands:

=================================  ========================  ========================
figure                             1.2 (r18)                 1.3 (r19)
=================================  ========================  ========================
last mux net (``_00642_``)         417.4 um, 416.6 on        31.0 um, 28.3 on Metal5,
                                   Metal5, 8 vias            8 vias
its load                           56.9 fF                   9.6 fF
delay line's 24 cells, centre      (1,612.8, 429.0) um       (1,178.9, 408.2) um
mux to clock gate                  416.8 um                  32.1 um
delay line to the output driver    683.9 um                  319.2 um
nearest island                     none within 30 um         ``spare_13``, 44 um
=================================  ========================  ========================

The netlist is the same byte for byte, and the DQS pad stands at
(960, 140) um in both. In 1.3 the placer put every cell of the line 450 to
486 um further west, beside the strobe's clock gate, so the mux's wire to the
gate became short. No island stands where 1.2 had the line or its wire. The
islands changed only the placer's starting point, and nothing holds the line
in place: its nets are few and short-lived in placement, and the NAND PHY's
region spans 1.9 mm of the I/O strip. The strobe's delay therefore depends on
the placer.

The next base layout must place the strobe's cells as one fixed group before
global placement, beside the DQS pad's input pin: the 24 cells of the delay
line in tap order, the four ``write_tap`` registers, ``dqs_en_q``, the clock
gate with the last mux against it, and the pad's output gate. Each DQ bit's
output gate is fixed beside its own pad, with no repair buffer on those nets.
The spare stage then runs after the group and keeps its islands off it. A
limit on the last mux's wire and on the wire from the mux to the pad in the
placement gate would catch the next drift. No base layout is laid out anew in
release 1.4.

Release 1.5: the square die
---------------------------

Release 1.5 lays release 1.4's function out again for a second multi-chip
package. It holds the same two NAND dies and the same host bus, and its
substrate reaches all four edges of the controller, so the die need no
longer be long and thin. The function, clocks, port budgets and loads are
1.4's: ``rtl/`` with ``eco/walk_rtl.patch`` and ``eco/edge_rtl.patch``, and
``tb/`` with the two bench patches. No RTL changes, and the chip's 64 pad
instances keep their names; only their places change. The pad ring, the
floorplan and every layout stage after them are new. The configuration is
``oatmeal-square`` (``signoff/oatmeal_square.toml``), which includes the
square part's own limits and the shared chip settings, and has an IR feed
table of its own.

The first part's scripts serve both parts. The square part's pad table,
core size and macro places are in ``flow/package_square.tcl``, which the
flow's settings read when ``PACKAGE`` is ``square``. Without it the scripts
lay out the first part as before.

Pad ring of the square part
^^^^^^^^^^^^^^^^^^^^^^^^^^^

This ring is the square part's own requirement. The first part keeps the
bottom-row order that the first package fixes, in releases 1.0 to 1.4. The
second package's requirement gives each signal group its edge and its order,
and one core supply pair and one I/O supply pair on each edge. Each group
runs in signal order counterclockwise: the bottom edge left to right, the
right edge bottom to top, the top edge right to left and the left edge top to
bottom. Where each supply pair stands within its edge was chosen here, as
below. The project holds no drawing of the second substrate, so the bonding
order check holds the layout to this table, and the package drawing must be
checked against the table before the part is bonded.

=======  =====  =================================================================
edge     pads   counterclockwise
=======  =====  =================================================================
bottom   22     ``nand_io[0..7]``, ``nand_dqs``, IOVDD, IOVSS, VDD, VSS,
                ``nand_we_n``, ``nand_re_n``, ``nand_cle``, ``nand_ale``,
                ``nand_wp_n``, ``nand_ce_n[0..1]``, ``nand_rb_n[0..1]``
right    25     ``clk_host``, ``host_wvalid``, ``host_wready``, ``host_rvalid``,
                ``host_rready``, ``host_data[0..7]``, IOVDD, IOVSS, VDD, VSS,
                ``host_data[8..15]``
top      8      ``clk_ring``, ``ring_sdi``, IOVDD, IOVSS, VDD, VSS, ``ring_upd``,
                ``ring_sdo``
left     9      IOVDD, IOVSS, VDD, VSS, ``clk_core``, ``clk_nand``, ``rst_n``,
                ``test_mode``, ``scan_en``
=======  =====  =================================================================

Each I/O pair stands beside its edge's fastest group (the DQ bits and DQS,
the host data), and each core pair near the middle of its edge, so that the
core ring is fed from four points about one edge apart. ``clk_core`` stands
in the middle of the left edge, where the trunk has the shortest way to the
core's centre. The supply pads keep their instance names, which name the
first part's edges:

=======  ======================================  ==================================
edge     I/O pair                                core pair
=======  ======================================  ==================================
bottom   ``u_iovdd_nand``, ``u_iovss_nand``      ``u_vdd_top_0``, ``u_vss_top_0``
right    ``u_iovdd_host``, ``u_iovss_host``      ``u_vdd_right``, ``u_vss_right``
top      ``u_iovdd_right``, ``u_iovss_right``    ``u_vdd_top_1``, ``u_vss_top_1``
left     ``u_iovdd_left``, ``u_iovss_left``      ``u_vdd_left``, ``u_vss_left``
=======  ======================================  ==================================

The hand-off tables therefore list every pad by net, edge and position
(:doc:`integration`). The pad cells, bond pads and seal ring are the first
part's. The pads of an edge are spread evenly between its corners, each in
the middle of an equal slot, on the 1 um grid of the pad rows. With 180 um
corners and 140 um for the bond pads and seal ring at each end, the die
(below) holds 2,127 um of pads across and 2,125 um up. The right edge's 25
pads take 2,000 um of it, so the ring needs a die edge of at least
2 x 320 + 2,000 = 2,640 um, and neighbours stand 5 um apart (4 um where the
slot rounds down). The die's width and height are whole microns, so the I/O
fillers, the smallest of which is 1 um wide, close every gap and both ends
of each edge exactly. No supply pad abuts another pad, so the first part's
1 um supply fillers are not needed.

Outline
^^^^^^^

Release 1.3 placed 2,196,800 um2 of cells and macros in its
3,366.0 x 1,236.1 um core, 52.80%. At 53% that area asks for a square core
of 2,035.9 um. The core is 4,264 sites by 540 rows, 2,046.72 x 2,041.20 um
(4,177,800 um2), with the first part's 360 um from the die edge to the core
on each side; the rows start on the row grid 362.88 um above the die's
bottom edge. The die is rounded up to 2,767 x 2,765 um (7,650,755 um2), so
the core stands 360.28 um from the right edge and 360.92 um from the top.
That is within the specification's goal of 7,660,000 um2, 4.3% less than the
first part's 4,086.0 x 1,956.1 um (7,992,625 um2), and 2 um wider than high.
1.4 adds no cell to 1.3, so with 1.3's area the core would be 52.58% full:
0.42 points below the limit, against 0.2 in 1.3, for the clock tree and
repair cells that the new layout adds or saves. The write group moves cells
and adds none. The placed and routed figures replace this estimate.

Floorplan
^^^^^^^^^

The macros are 1.4's: four buffers of 685.49 x 219.77 um and four history
banks of 784.48 x 191.34 um. Each macro has all its pins, both ports of a
buffer interleaved, on the edge that is its bottom as drawn. At most two of
either fit side by side in the 2,046.7 um core. So each kind stands in two
rows of two, and the rows are placed by the data flow:

==============  ================  ===========================================================
band            y in the core     contents
==============  ================  ===========================================================
I/O strip       0 to 94           NAND PHY under the NAND pads, the write group at the DQS pad
lower buffers   102.1 to 321.8    ``u_buf[0..1]`` flipped (MX), pins up
buffer channel  321.8 to 563.2    241 um: the buffers' pin flops and collars, syndrome and
                                  Chien, between the pins of all four buffers
upper buffers   563.2 to 783.0    ``u_buf[2..3]`` as drawn (R0), pins down
logic band      783.0 to 1534.7   BM, tracker, decode control, ring and BIST controller; the
                                  encoder and host FIFOs toward the right edge, the sequencer
                                  and port A logic toward the left
lower banks     1534.7 to 1726    ``u_hist[0..1]`` (R0), pins down to the logic band
bank channel    1726 to 1848.4    122 um: the upper banks' pin and output flops
upper banks     1848.4 to 2039.8  ``u_hist[2..3]`` (R0) against the top edge, pins down
==============  ================  ===========================================================

Each buffer row leaves a 100.3 um channel between its two buffers and
columns of 287.5 and 288.0 um at the sides. Each bank row leaves an 80 um
channel and 199 um columns. Every macro keeps the first part's 8 um halo
free of cells.

Only Metal5 crosses a macro, and Metal5 runs horizontally, so every vertical
wire passes a macro row through its channel or its columns. The port A logic
of the NAND side reaches the buffer channel from the I/O strip that way,
through 84 um of the middle channel and 280 um of each column (175 and 580
tracks on each of Metal2 and Metal4). The middle channels of both buffer
rows keep the first part's partial blockage at 40%. The upper banks' wires
pass the lower banks the same way, through 64 um of the middle channel and
191 um of each column (133 and 398 tracks a layer). Each upper bank needs
about 130 of them (its address, write data and mask from the tracker's
stage 2 flops, its 64 registered output bits and the collar's BIST wires),
so about 260 in all against more than 1,000.

The buffer channel is 241 um high and 2,047 um wide, 0.49 mm2. It holds the
four buffers' pin flops and collars (57,000 um2 of cells in 1.4), and the
syndrome and Chien cells fill what is left and spread into the logic band
above the upper buffers. In 1.4 those two units held 83,000 um2 under their
own names, beside 398,000 um2 of cells whose names give no unit (clock tree,
repair and flattened logic), so the decoder cannot stand in the channel
alone. The logic band holds 1.54 mm2, and the whole core holds 2.97 mm2 that
macros leave free for 0.98 mm2 of cells in 1.4, 33% on average.

The retry path's transport stages (``decode_control``, stages 1 to 2 and 4
to 5 of the history pipeline) carry the tracker's bank request out and the
record back. The tracker is expected in the middle of the logic band, about
(1,383, 1,450) um on the die. The lower banks' pin edge is then 0.45 mm above
it, and its ends lie 0.82 mm to either side, so the farthest pin is 1.27 mm
away. The upper banks' pins are reached through the 80 um channel between
the lower banks, up to 1.59 mm away. In 1.4 the banks spanned 3,140 um in one
row, and the farthest bank's pins lay up to 2.2 mm from the tracker (its
cells' median at (1,494, 1,334) um, the far bank's pins at x 3,288 to
3,680 um). The stages stay in the RTL, so they gain 0.6 mm of wire or more
each way. The release run reports the worst slack of the stages' paths
beside r20's.

The Chien search reads port B of each buffer in turn. In 1.4 the buffers'
pin edges spanned 3.1 mm and the Chien cells 1.54 x 0.53 mm; here all four
pin edges face one channel, 1.47 mm wide and 241 um high, so a buffer's
pins lie at most about 0.75 mm from the channel's middle. The Chien cells
keep their placement padding of two sites.

Power grid, clocks and test
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The power grid stage is the first part's, unchanged. It draws the core ring
on TopMetal1 and TopMetal2 in the 40 um margin, the TopMetal1 and TopMetal2
straps at 75.6 um over the core, the Metal5 macro grid over the eight macros
and a TopMetal2 stub from each core supply pad to its ring, on every edge.
A query of the first square floorplan's grid found 27 TopMetal1 and 27
TopMetal2 straps of each net across the core. VSS has two TopMetal1 pieces
more, its stubs to the top and bottom pads. The other TopMetal2 pieces, about
60 of each net and each about 60 um long, join the ring on the two side
edges to the pad cells' own supply rails. The Metal5 macro grid has 100 and
104 straps. Sign-off feeds
each core net at its four pads' stubs (``[power]`` of
``signoff/oatmeal_square.toml``), one on each edge, where the first part had
two on the sides and two on the top. The points come from
``flow/feed_points.tcl``, which gives the first part's VDD points exactly
when it reads 1.3's database. Sign-off's power run uses 1.4's workload,
mode (func) and typical corner, so the two parts' figures compare directly.
A development run of the square layout is checked with ``--only power,ir``
before the release run.

``clk_core`` enters in the middle of the left edge, about 1 mm from the
core's centre, where the first part's trunk crossed a 3.4 mm core. The tree
settings stay the first part's but one. With 60 um leaves the first square
layouts built the clk_core tree from 2,011 buffers in 22 levels, against
1.3's 1,844 in 20, because the registers now spread in two dimensions, and
typical power came out at 124.26 and 124.30 mW, above 1.4's 124.177 mW.
Leaves of 90 um gather eight sinks more often: the tree took 1,599 buffers
in 19 levels and the power 123.44 mW, with setup, hold, the clock checks and
the strobe windows still met. A longer distance between the tree's buffers
(900 um) saved only 87 buffers. The square part's package file sets the
90 um leaves. The SRAM clock offsets keep the plan's
targets (1.2 ns slow and 0.6 ns fast ahead of the pin flops, "SRAM clock
offset"), and the macro clock stage hangs each port again on the new tree.
The release run writes the offset table by port, mode and corner and the
hold census, against a census target of at most 128 hold cells. In r21 the
clock pins arrived 1.46 to 1.86 ns ahead of their pin flops at the slow corner
and 0.57 to 0.72 ns at the fast corner, and the census counted 110 hold cells.
On the layout of 1.5.1 (r23) they arrive 1.50 to 2.29 ns ahead at the slow
corner and 0.58 to 0.90 ns at the fast corner, the census counts 56, and the
table is that layout's:

.. include:: square_sram_clock_offsets.inc

The host group now spans the right edge, with ``clk_host`` and the
handshake pads at its bottom end and ``host_data[15]`` 1.9 mm above them.
Its port budgets have the most room of any interface in the first part
(2.19 ns on the 12 ns clock to out, more on the inputs), so its I/O flops
are left to the placer, which puts them beside their pads as in the first
part. Sign-off times the budgets at both corners, with the clk_host tree's
latency along the edge.

The four scan chains keep their pads, ``host_data[0..3]`` in and
``host_data[4..7]`` out, now on the right edge. Each output gate is put
10 um inside the core edge that faces its pad. The stitch cuts the
serpentine order into chains of equal length, as before, so the chains
stay within 5% of each other.

Write group
^^^^^^^^^^^

1.4's reading of r19's strobe asked the next base layout to fix the write
strobe's cells, so that its delay no longer follows the placer. A stage
after the power grid (``flow/write_group.tcl``) places them from a committed
table (``flow/write_group.tsv``, written by ``flow/write_group.py``), each
cell at an offset from the pad it belongs to, fixed and kept from repair:

- at the DQS pad: the 24 cells of the write delay line in tap order, the
  four ``write_tap`` registers, ``dqs_en_q``, the strobe's clock gate with
  the last mux against it, and the DQS pad's output gate;
- at each ``nand_io`` pad: that bit's output gate.

Each offset is on the site and row grid, and the cells keep a free site
between them for the detailed placer and for pin access. The DQ launch flops
and the rest of the NAND PHY stay in its placement region under the NAND
pads, so only the strobe's own path is fixed. The clock tree stage sees the
strobe's clock gate as a gate with one sink, the DQS pad, and builds no tree
below it. The stage sets every cell of the group do-not-touch, so repair
neither sizes nor moves it.

The spare stage runs after the group and keeps its islands off fixed cells.
In the first part no cell is fixed at that stage, so its islands stay where
they were. The floorplan check fails if a cell of the group is not fixed at
its table place. The strobe window check must pass at both corners, and
reports each DQ bit.

The write group stage and the package file run only in the square part's
build. The first part's stages are otherwise shared, so the release run
rebuilds 1.3's layout and 1.4's ECO beside the square part and compares
1.4's final DEF with r20's checksum.

Density fill
^^^^^^^^^^^^

The square part packs its logic into a band 750 um high between two rows of
macros, and its Metal3 wires leave few gaps wide enough for fill on the die's
grid. A development layout left Metal3 with its fill at 23.9% in the 800 um
window at (1,200, 1,200) um (rule M3Fil.h asks for 25%), and the first part's
second pass of narrow strips raised it only to 24.0%. In the square part's
build the density fill therefore fills Metal3 with further passes of 5 x 1
um strips, 2 x 1 um strips and 1 um squares, each free area on a grid of its
own, which keep the rules' 0.42 um spacing and 5 um maximum width. On the
same layout the worst window rose to 34.6% and the fullest is 61.6% (at most
75%). The first part's fill stays as it was.

Spare islands
^^^^^^^^^^^^^

The spare stage is 1.3's, with its targets: every cell within 200 um of a
whole island, and at least 40 gates and 4 flip-flops within 300 um of each
walk register. The lattice keeps its 170 um pitch, and a lattice point that
falls on a macro or its halo moves to the nearest free place that holds a
whole island. The lattice is completed to a square one around the tracker's
expected place instead of r18's (1,685, 1,285) um. The spare check measures
reach in a straight line, as in 1.3, so a cell in a channel can count an
island on the far side of a macro whose wires would have to go round it.

Expected result against 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============================  =====================  ==========================================
figure                         1.4 (r20)              square part, expected
=============================  =====================  ==========================================
die area                       7,992,625 um2          7,650,755 um2 (-4.3%)
utilization                    52.80%                 about 52.6%
signal wire length             r20's figure           lower: the buffers, banks and clock trunk
                                                      span half the distance
clock latency, clk_core        3.2 to 3.4 ns (r11)    lower, by the shorter trunk
typical power, func workload   124.177 mW             no more: shorter clock trunk and SRAM,
                                                      bank and Chien wires
worst setup, slow corner       +0.502 ns, nand_io     not estimated: the NAND write path now
                               against the strobe     has a fixed strobe and a new clk_nand tree
retry path transport slack     r20's figure           higher, 0.6 mm or more less wire each way
hold, fast corner              +0.106 ns              about the same; repair keeps 0.1 ns
=============================  =====================  ==========================================

What it may lose: the host and NAND groups now stand on two edges, so the
host logic and the NAND side no longer share one strip; the upper banks'
pins are reached only through the channels; and the whole bottom edge is the
NAND PHY's strip.

Flow and targets
^^^^^^^^^^^^^^^^

``make square-signoff`` synthesizes the twice-patched RTL and runs 1.3's
stages in ``build/square``: floorplan, scan swap, power grid, write group,
spare islands, placement, scan stitch, clock trees, routing, the routed
repair stage, fill, seal ring, stream and density fill. It then writes the
views, signs off ``oatmeal-square`` and runs the project's own checks,
while the first part's four releases are rebuilt beside it to show 1.4's
final DEF with r20's checksum. The targets are the specification's, as for
every release, with the square part's own: the die area goal, width and
height within one pad pitch (80 um), utilization at most 53%, the bonding
order check on the table above, typical power no more than 124.177 mW, at
most 128 hold cells, the spare check with 1.3's targets, the write group in
place and the strobe window at both corners, and only the two rows that
1.1 to 1.4 carry pending. A target missed after three different attempts
stays listed with its best figure.

Release 1.6: the double-density part
------------------------------------

Release 1.6 makes a derivative for the first package's next version, which
carries two double-density MLC dies of the same family: 4,096 blocks of 256
pages on each die, with the same page, timing mode, bus and loads. The host's
block field, the NAND row address and the history record index grow by one
bit, so there are 8,192 records of 32 bits. The substrate's bottom row is the
first package's, so the die keeps its width of 4,086.0 um and the bottom-row
order, and utilization again sets the height. The function is 1.4's with this
change (:doc:`interface`, "Double-density part"), made as a third pair of
patches, ``eco/dd_rtl.patch`` and ``eco/dd_tb.patch``, applied after the four
of ``eco/``. The part is laid out anew as a new base, configuration
``oatmeal-dd``.

Memories
^^^^^^^^

Twice the records need 256 Kbit of history in place of 128 Kbit. Three
arrangements of the kit's single-port macros hold them:

=========================  =====  ===============  =============  =============================================
banks                      count  size (um)        macro area     against it
=========================  =====  ===============  =============  =============================================
``RM_IHPSG13_1P_1024x64``  4      784.5 x 336.5    1,055,800 um2  chosen
``RM_IHPSG13_1P_2048x64``  2      784.5 x 626.7    983,300 um2    March C- on 2,048 words alone takes 20,480
                                                                  cycles, above the 20,000 of the specification
``RM_IHPSG13_1P_512x64``   8      784.5 x 191.3    1,200,800 um2  twelve macros in all, two rows at the top,
                                                                  and a record mux twice as wide inside the
                                                                  retry path's seven cycles
=========================  =====  ===============  =============  =============================================

The four 1024x64 banks keep the record layout and the four-way bank select
of 1.4, so the retry path keeps its stages. The record index is
``{die, block[11:0]}``: bank index bits 12:11, word bits 10:1, half bit 0.
The bank's read access is longer: its clock to ``A_DOUT`` is 7.27 ns at the
slow corner in its Liberty (7.35 ns at 0.2 ns of clock slew and 5 fF), against
6.42 ns for the 512x64 bank. The output is registered beside the pins, as in
1.4, so that path alone carries it (see "Timing" below).

Memory BIST
^^^^^^^^^^^

March C- takes ten operations a word. In 1.4 every macro has 512 words, so a
run is two phases of 5,120 cycles on one operation bus: the buffers on port A
with the banks, then the buffers on port B. Run in the same order with banks
of 1,024 words, one macro after another, the banks alone take 10,240 cycles
and the run passes 20,480. One bus of 10-bit addresses with each buffer
collar idle above word 511 would run the banks with the buffers' port A
phase and take about 16,500 cycles.

The part gives the banks a March C- sequencer and an operation bus of their
own (``bist_hist_*``, 10-bit addresses) beside the buffers' one. The banks
march their 1,024 words once, in 10,240 cycles, while the buffers run port A
and then port B, 5,120 cycles each, so both end in the same cycle, which an
assertion in the controller holds. The march then takes 10,240 cycles as in
1.4, and with the start and the history sweep of 1,024 words a run takes
about 11,400 cycles against the specification's 20,000. The bank collars and
``hist_ram`` take 10-bit BIST addresses, and the result bits are 1.4's.

Outline
^^^^^^^

The width stays 4,086.0 um and the core 3,366.0 um wide. The macros take
602,600 um2 of buffers and 1,055,800 um2 of banks, 1,658,400 um2 in all. With
1.3's 993,790 um2 of cells, a core of 397 rows (1,500.66 um) is filled to 52.5%,
and at the specification's 53% it holds 1,018,760 um2 of cells, about
25,000 um2 more than 1.3's. The die is then exactly 720 + 397 x 3.78 =
2,220.66 um high, with the first part's outline rules and no rounding, so it
is 9,073,617 um2 against the goal of 9,075,000 um2. A 398th row would give
9,089,062 um2, so the row count has no slack and the cell budget below is
the only margin.

The change must fit those 25,000 um2:

=====================================================  ===============
addition                                               estimate (um2)
=====================================================  ===============
block and index flops (58 in the host command FIFO,     6,200
the decode control's entries, the sequencer's queue
and FIFOs and its page rows, about 20 more in the
tracker, bank address, sweep and BIST counters), with
the 16:1 read mux a bit of each 16-deep array
spare islands that the lattice adds in the taller      4,000
core (about 15 islands of 270 um2)
clock buffers of a taller clk_core tree (1.3's tree    5,100
had 1,851 buffers of 13.7 um2 on average; 20% more)
hold cells (the census allows 128; 1.4 had 60, 1.5     2,000
had 110) and repair buffers on the bank row's wires
the banks' BIST sequencer and bus (about 28 flops      2,000
and their logic)
=====================================================  ===============

That is about 19,300 um2, which leaves about 5,700 um2 (0.11% of the core),
less than two layouts of one netlist have differed by. Synthesis gives the
cell count beside 1.4's before the layout starts, and the layout stops there
if the synthesized growth passes about 12,000 um2. The planned recovery is
the square part's 90 um clock leaves, which in 1.5 took the same netlist's
tree from 2,011 to 1,599 buffers (about 5,600 um2), with power, slack and
the clock checks still met. The floorplan check holds the 53%.

The core's lower edge lies 360.00 um up, which is not on the rows' grid, so
the floorplan moves it up to 362.88 um and the core of 397 rows' height holds
396 placement rows, as the first part's 327 rows hold 326. The die stays
2,220.66 um high, and utilization counts the rows placed.

Floorplan
^^^^^^^^^

The bands of the first part stay, from the bottom: the I/O strip with the
NAND PHY under the NAND pads, the buffer row (220 um, pins up), the logic
band, and the history row against the top edge (336.5 um, pins down). The
taller core goes to the logic band, which grows from about 725 um to about
835 um, and to the taller banks. The buffers keep their places above the
bottom pad row, because the NAND side and the decoder reach them as before.

The history banks stay in the top row. The retry path's transport stages
carry the tracker's bank request out to the bank pin flops and the bank
output flops' record back to the tracker, one stage each way, and kept
+3.158 (out) and +3.463 ns (back) of slack in r20. The bank row's pin edge
moves up by about 120 um, which costs about 0.1 ns of wire on each leg at
the slow corner, so both keep about 3 ns. The reread's path into the
sequencer's queue does not cross the move. Placing the banks lower, between
the buffers and the logic, would cut the logic band in two and put the
decoder's buffer wires across the banks.

The write group of 1.5 (the write delay line, the ``write_tap`` registers,
``dqs_en_q``, the strobe's clock gate and the DQS output gate, and each DQ
output gate) is fixed at the first part's DQS pad from a table of this part,
generated as the square part's was. The spare islands keep 1.3's targets
(every cell within 200 um of a whole island, at least 40 gates and 4
flip-flops within 300 um of each walk register), and the lattice is completed
around the tracker's expected place in the taller core.

The power grid is the first part's: the core ring on TopMetal1 and TopMetal2,
the straps at 75.6 um, and the SRAM straps on Metal5 over the taller banks.
The side edges' supply pads move with the taller die, and the part's IR run
takes its feed points from this part's database (``flow/feed_points.tcl``).
The current rises by about 1%, so the static drop stays well under the
specification's 3%.

Timing
^^^^^^

The bank inputs keep 1.4's hold and setup: the 1024x64 bank's Liberty gives
the same input windows as the 512x64, so the SRAM clock offset keeps its
bounds and its targets of at least 1.2 ns at the slow corner and 0.6 ns at
the fast one on the placed tree. Only the outputs move. The later access
raises the offset that the outputs need at the slow corner from -0.98 to
-0.11 ns, still below zero, and the capture flops' hold at the fast corner
allows up to 2.71 ns (2.39 ns for the 512x64):

.. include:: dd_sram_offset.inc

In the release run r22 the clock pins arrived 1.38 to 1.77 ns ahead of their
pin flops at the slow corner and 0.54 to 0.68 ns at the fast corner, and the
census counted 23 hold cells. On the layout of 1.6.1 (r23) they arrive 1.40
to 2.08 ns ahead at the slow corner and 0.56 to 0.80 ns at the fast corner.
The fast corner's least offset, at buffer 3's port B, is under the aim of
0.6 ns and above the floor of 0.52 ns with the flow's margin, every SRAM hold
check passes, the census counts 58 hold cells, and the table is that
layout's:

.. include:: dd_sram_clock_offsets.inc

With an offset of 1.2 ns the history output path has about 8.47 + 1.2 - 7.35
- 0.37 - 0.25 = 1.7 ns of slack before its wire and derates. The 5% derate on
the macro's 7.35 ns arc alone takes 0.37 ns, so about 1.2 ns remain at the
least offset, against the specification's 0.4 ns. BIST is in place on
that path as in 1.4, because the macro selects its BIST inputs inside and the
collar compares the registered output. The hold census is expected near
1.4's, below its limit of 128.

Expected result against 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^

=============================  =====================  ==========================================
figure                         1.4 (r20)              double-density part, expected
=============================  =====================  ==========================================
die area                       7,992,625 um2          9,073,617 um2 (+13.5%)
utilization                    52.80%                 52.6 to 52.9%
signal wire length             4,191,472 um           about 4,500,000 um (+7%): longer runs up
                                                      to the bank row and a taller clock tree
clock latency, clk_core        r20's figure           up to 0.2 ns more, for the taller trunk
typical power, func workload   124.177 mW             about 125 mW; the banks took 0.27 mW in
                                                      1.5 and keep about that, the rest is the
                                                      taller tree and wires
worst setup, slow corner       +0.502 ns, nand_io     about +0.4 ns, as 1.5 with its write group
                               against the strobe     at the pad (+0.405 ns)
hold, fast corner              +0.106 ns              about +0.1 ns; repair keeps 0.1 ns
retry path transport slack     +3.158 / +3.463 ns     about +3.0 ns each way
BIST cycles                    10,874                 about 11,400
=============================  =====================  ==========================================

Leaving test mode
^^^^^^^^^^^^^^^^^

The specification now states how test mode is left (:doc:`interface`,
"Leaving test mode"), because r21's development layout failed ``reset_pad``
with random scan contents when ``test_mode`` and ``rst_n`` fell together. The
new part's bench follows the stated sequence in ``reset_pad`` and checks that
no NAND pin moves before the sequencer's first command, and the project's
gate-level script runs it on the routed netlist with several seeds. The
benches of 1.1 to 1.5 keep the simultaneous drop, a stimulus outside the
stated sequence whose result depends on the layout.

Density fill
^^^^^^^^^^^^

The taller core's logic band holds rows whose Metal1 is little but the
cells' rails, and the first part's Metal1 fill of 1.6 um squares on the die's
grid fits only where a gap spans more than a row. A development layout's GDS
failed DRC on M1Fil.h (Metal1 with its fill 23.2% in the 800 um window at
(800, 1,200) um, against 25%) and on M3Fil.h (24.3% at (2,800, 1,200) um). In
this part's build the density fill therefore gives Metal1 passes of strips
2.4 um high (5, 2 and 1 um long) that fit between the rails of a row, 3.34 um
apart, then 2 x 1 um strips and 1 um squares, each free area on a grid of its
own, and asks for the square part's Metal3 passes. Every box keeps the rules'
0.42 um from the wires and from other fill and at most 5 um of width. On the
same layout the least Metal1 window rose to 38.9% and the least Metal3 window
to 34.2%; the least Metal2 window is 26.2%. The first part's and the square
part's fill stay as they were.

Flow and targets
^^^^^^^^^^^^^^^^

The part is synthesized from the thrice-patched RTL and laid out by 1.3's
stages with 1.5's write group stage, in ``build/dd``. The first part's
scripts are not forked: the history macro, the core height, the macro places,
the write group table and the tracker point come from
``flow/package_dd.tcl``. ``make dd-signoff`` builds it beside 1.4 and 1.5,
whose final DEFs must keep r20's and r21's checksums, then signs off
``oatmeal-dd`` with power and static IR drop at the slow and fast corners in
partial runs of their own beside it, and runs the project's own checks. The
targets are the
specification's, with this part's die area goal, utilization at most 53%, the
first package's bottom-row order on the final DEF and GDS, at most 128 hold
cells, the spare check with 1.3's targets, the write group in place with the
strobe window at both corners, the new function's tests and the walk runs on
the RTL, synthesized and routed netlists, and only the two rows that 1.1 to
1.5 carry pending. A target missed after three different attempts stays
listed with its best figure.
