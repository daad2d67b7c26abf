Integration
===========

Oatmeal-BCH is delivered as one sealed, filled die of 4,086.0 x 1,956.1 um on
IHP SG13G2, with 48 signal pads and 16 supply pads in a ring of kit I/O cells.
It sits in the package beside two MLC NAND dies, which it reaches through the
NAND group of the bottom pad row, and the host reaches it through the host
group beside them. Release 1.5 lays the same function out in a square die
for a second package; its ring and results are under "Square part
(releases 1.5 and 1.5.1)" near the end. Release 1.6 makes a double-density
part for the first package's next version; its results are under
"Double-density part (releases 1.6 and 1.6.1)". Releases 1.4.1, 1.5.1 and
1.6.1 revise the three parts with the SDR turn-round and are signed off at
the trained write taps; they are the parts to build (see "SDR turn-round
parts" at the end). What the chip
does at its pads is specified in :doc:`interface`.

Hand-off views
--------------

Each release has its own view set, built from that release's final database
and checked before it is handed off:

=======  =====================  ======================  ==========================================
release  command                views                   final database
=======  =====================  ======================  ==========================================
1.1      ``make views``         ``build/views``         ``build/flow``, release 1.1's layout
1.2      ``make walk-views``    ``build/walk/views``    ``build/walk/flow``, the walk ECO on 1.1's
1.3      ``make spare-views``   ``build/spare/views``   ``build/spare/flow``, 1.2's function laid
                                                        out again with spare cells
1.4      ``make edge-views``    ``build/edge/views``    ``build/edge/flow``, the edge ECO on 1.3's
                                                        layout, metal and vias only
1.5      ``make square-views``  ``build/square/views``  ``build/square/flow``, 1.4's function in
                                                        the square die of the second package
1.6      ``make dd-views``      ``build/dd/views``      ``build/dd/flow``, 1.4's function for
                                                        double-density dies, in the first package
1.4.1    ``make edge-views``    ``build/edge/views``    ``build/edge/flow``, 1.4's ECO with the SDR
                                                        turn-round on 1.3's layout, metal and vias
                                                        only
1.5.1    ``make square-views``  ``build/square/views``  ``build/square/flow``, 1.4.1's function in
                                                        the square die, laid out anew
1.6.1    ``make dd-views``      ``build/dd/views``      ``build/dd/flow``, 1.6's function with the
                                                        SDR turn-round, laid out anew
=======  =====================  ======================  ==========================================

A command builds the release of the commit it runs at: ``make edge-views``,
``square-views`` and ``dd-views`` give 1.4, 1.5 and 1.6 at their release
commits (14dee13, c798044 and 027834a), and 1.4.1, 1.5.1 and 1.6.1 from commit
c74594e on.

Release 1.2 changes only the next-state logic of ten tracker registers and
the wires near it, so its views have the same pads, pins, outline, clock
tree and supplies as 1.1's, and the same tables below; its timing models and
parasitics differ where the new cells are. The layout folder of ``make
views`` is ``build/flow`` unless you give ``FLOW_DIR``.

Release 1.3 has the function of 1.2 in a new layout from synthesis, with
the same pads, pin shapes, pin order and outline (sign-off's ``frozen`` check
against 1.2's final database). Everything inside the pad ring differs from
1.2: placement, clock trees, routing and the timing models and parasitics
that follow from them. Its netlist also holds the spare cells, whose outputs
are open.

Release 1.4 is 1.3's layout with 21 of its spare gates joined to the tracker
by new wires. Every cell, pad, pin and the clock tree stay 1.3's (sign-off's
``frozen`` check with ``base_layers`` and ``clock_tree``), so only the timing
models and parasitics near the change differ, and the netlist names the used
spares in their new connections.

A mask shop makes only the masks that release 1.4 changes against 1.3. The
mask list of the release run r20 (``checks/mask_list.py`` on both final GDS)
finds these, drawn shapes and fill:

=========  ==========================  ================================
mask       changed shapes, drawn/fill  changed area, drawn/fill, um2
=========  ==========================  ================================
Metal2     180 / 86                    113.6 / 209.7
Via1       50                          1.5
Via2       184                         6.5
Metal3     146 / 258                   329.7 / 660.5
Via3       119                         4.3
Metal4     125 / 1,057                 840.4 / 2,705.9
Via4       135                         4.9
Metal5     64 / 1,194                  1,139.5 / 3,056.6
=========  ==========================  ================================

Metal1, TopVia1, TopMetal1, TopVia2, TopMetal2, every layer below Metal1
(contacts included) and the seal ring are 1.3's.

Release 1.4.1 joins ten more spare gates of 1.3 to the NAND bus engine, so
it too is a metal and via change of 1.3, with 1.3's cells, pins, outline and
clock tree. Its mask list against 1.3 in the release run r24:

=========  ==========================  ================================
mask       changed shapes, drawn/fill  changed area, drawn/fill, um2
=========  ==========================  ================================
Metal2     311 / 98                    221.0 / 231.3
Via1       92                          2.6
Via2       318                         11.3
Metal3     288 / 287                   660.9 / 734.7
Via3       261                         9.4
Metal4     253 / 1,267                 1,410.0 / 3,243.5
Via4       255                         9.2
Metal5     124 / 1,276                 1,582.4 / 3,266.6
=========  ==========================  ================================

The same layers as 1.4's are 1.3's.

Release 1.3 as r19 built it has the core ring's two TopMetal2 wires 3 um
apart along the north and south sides, where the kit's rule TM2.bR asks for
5 um beside a TopMetal2 line wider than 5 um over a run of more than 50 um.
From commit 9fde03e the final stage narrows the outer wire's TopMetal2 sides
to 8 um on their inner side, in 1.3's layout and so in 1.4.1's, and nothing
else changes: the release run r30 rebuilt both, and their final DEFs differ
from r19's and r24's in those two ring boxes alone. Against 1.3 as r19 built
it, 1.4.1 as r30 built it therefore changes one mask more, and a mask shop
that holds 1.3's masks makes TopMetal2 as well (``checks/mask_list.py`` in
r30, against 1.3 rebuilt from commit 2749f49 with r19's final DEF
checksum):

=========  ==========================  ================================
mask       changed shapes, drawn/fill  changed area, drawn/fill, um2
=========  ==========================  ================================
Metal2     311 / 98                    221.0 / 231.3
Via1       92                          2.6
Via2       318                         11.3
Metal3     288 / 287                   660.9 / 734.7
Via3       261                         9.4
Metal4     253 / 1,267                 1,410.0 / 3,243.5
Via4       255                         9.2
Metal5     124 / 1,276                 1,582.4 / 3,266.6
TopMetal2  96 / 0                      12,552.8 / 0
=========  ==========================  ================================

Metal1, TopVia1, TopMetal1, TopVia2, the TopMetal2 fill, every layer below
Metal1 (contacts and the Activ and GatPoly fill included) and the seal ring
are those of 1.3 as r19 built it. The vias and pad stubs on the narrowed
wire keep their 10 um TopMetal2 pads, which stand 2 um into the gap.

=================================  ===============================================================
file                               contents
=================================  ===============================================================
``oatmeal_chip.gds``               the sealed, filled layout
``oatmeal_chip.lef``               abstract of the die: its outline, a TopMetal2 pin on each of the
                                   64 bond pads (70 x 70 um) and obstructions over the rest
``oatmeal_chip.v``                 the final netlist, without fill, bond pad, pad filler and corner
                                   cells
``oatmeal_chip_MODE_CORNER.lib``   timing model of the die for ``func``, ``bist`` and
                                   ``scan_shift`` at the ``slow`` and ``fast`` corners
``oatmeal_chip_CORNER.spef``       parasitics of the routed wires at the ``slow``, ``typical`` and
                                   ``fast`` corners
``func.sdc``, ``bist.sdc``,        the constraints of each mode, in one file each
``scan_shift.sdc``
``views_check.txt``                the report of the views check
=================================  ===============================================================

Each timing model and each corner's parasitics come from a session of their
own. With several corners loaded in one session the fast model would take the
slow corner's clock-to-output times and hide hold misses at your level. The
models are written from constraints that set no driving cell, so their arcs
start at the pads themselves. They leave out path exceptions that name
``-through`` or ``-to`` points, so they can be tighter than flat timing of the
netlist with its SPEF.

The ``bist`` model has the same arcs at every pad as the ``func`` model. It is
delivered because the clock-tree delay and the pulse width of ``clk_core``
differ, since in BIST every buffer's port A runs on ``clk_core``. The
``scan_shift`` model is a different chip at its pads: every domain runs on the
``clk_core`` pad and the scan chains use the host data pads.

The kit's calibrated extraction rules are nominal only. Its uncalibrated
minimum and maximum rule sets lie a fixed share either side of their own
nominal set, net by net. The ``typical`` SPEF is therefore the nominal
extraction, and the ``slow`` and ``fast`` SPEFs are the same extraction with
their resistance and capacitance units scaled by that share (R 1.116 and C
1.113 for slow, R 0.884 and C 0.890 for fast, measured on r05's layout). Each
file states its corner in a comment after the first line of its header.

The mode constraints read the clock and pad constraints into one file, so you
can read each without the project's folders. The write strobe's delay tap is
chosen in them by case analysis from the Tcl variable ``::SIGNOFF_ROLE``: set
it to ``slow`` or ``fast`` before you read a file at that corner, and the file
times the tap that training picks there: tap 12 at the fast corner, and at the
slow corner tap 3 on the parts from 1.3 on, whose netlists carry the spare
cells that the file looks for, and tap 2 on 1.1 and 1.2. Without it the reset
tap 8 is timed.

``checks/views_check.py`` holds the views to the final layout: the LEF and
GDS outlines equal the die of the final DEF, every LEF pin shape lies on a bond
pad of the DEF, the LEF and every timing model have exactly the netlist's top
ports with the netlist's directions, each model states the supply and
temperature of its corner, each SPEF states its corner and the wire
capacitance falls from slow to fast, and no SDC still sources another file.

Spare islands
-------------

Release 1.3 carries 101 islands of spare cells for changes that use the
metal and via masks alone. Each holds one scan flip-flop with reset, 16 gates
(two inverters, two NAND2, two NOR2, two AOI21, two OAI21, one AOI22, one XOR2,
one XNOR2, one NOR2 with an inverted input, one 2:1 multiplexer and one
``buf_4``) and six tie cells, in three rows of about 24.5 um. Every input is
tied low but the flip-flop's ``RESET_B``, which is tied high, and the
flip-flop's clock is tied, so it stands on no clock tree and no scan chain.
Every cell is named ``spare_<island>_<cell>_<index>`` and is fixed and marked
``dont_touch`` in the database. To use a spare, cut its input from the tie
net (``spare_<island>_tielo_<k>``) and route it to your logic with metal and
vias. The rules and targets are in the plan's "Release 1.3: spare cells".

.. image:: spare_islands.png
   :width: 100%
   :alt: the final layout of release 1.3 with every spare island marked

The final layout of release 1.3 (run r19, ``flow/spare_picture.tcl``,
reduced to 64 colours for the repository), with
every spare and tie cell marked. The table gives each island's centre on the
die, from ``checks/spare_check.py`` on the same layout.

.. include:: spare_islands.inc

Bonding order
-------------

The bottom row holds the NAND group and then the host group, each in signal
order, with two I/O supply pairs among them. The substrate is reused, so this
row must not change. Positions are counted left to right on the bottom and top
edges and bottom to top on the left and right edges. Each bond pad centre is in
um from the die's lower left corner.

.. include:: bonding_order.inc

``doc/integration_tables.py layout`` writes this table from the final DEF. It
first holds the pad ring to the bonding order of the plan with
``checks/bonding_order.py`` and writes nothing if the ring differs. The same
check runs on the final DEF and GDS in ``make signoff``.

Bring-up
--------

Supplies
^^^^^^^^

The core takes 1.2 V on ``VDD`` and the pad ring 3.3 V on ``IOVDD``, each with
its own ground (``VSS``, ``IOVSS``) on four pads. Timing is signed off from
1.08 V, 3.0 V and 125 C (slow) to 1.32 V, 3.6 V and -40 C (fast). Hold
``rst_n`` low while the supplies come up.

Clocks
^^^^^^

All four clocks are mutually asynchronous, and every crossing between them is
synchronized inside the chip, so you need no phase relation between them.
The constraints assume 1 ns edges at every input pad.

=============  ========================  ==========================================================
clock          frequency                 use
=============  ========================  ==========================================================
``clk_core``   118 MHz (8.474 ns)        decoder, encoder, tracker, BIST, buffer port B, history
                                         banks; the shift clock in test mode
``clk_nand``   50 MHz                    sequencer and NAND PHY; forwarded to the dies as NV-DDR
                                         CLK on ``nand_we_n``
``clk_host``   50 MHz                    host bus, system-synchronous with the host
``clk_ring``   10 MHz                    register ring
=============  ========================  ==========================================================

Reset
^^^^^

``rst_n`` resets every domain at once, without a clock. Keep it low until all
four clocks run. Each domain leaves reset through its own synchronizer, so the
first edge at which a domain acts comes two to three of its own clock cycles
after ``rst_n`` rises. Three ring bits reset one domain each for as long as
they are 1.

============  ============  ==================================  ===================================
domain        clock         reset by                            after the release
============  ============  ==================================  ===================================
ring          ``clk_ring``  ``rst_n``                           ring fields at their reset values
core          ``clk_core``  ``rst_n``, ``soft_rst_core`` (0)    history records swept to zero
NAND          ``clk_nand``  ``rst_n``, ``soft_rst_nand`` (1)    both dies reset, then NV-DDR set up
host          ``clk_host``  ``rst_n``, ``soft_rst_host`` (2)    host bus idle, ready for commands
============  ============  ==================================  ===================================

You can send commands once ``host_wready`` rises. Reads wait inside the chip
for the history sweep (``sweep_done``, ring bit 27) and for the dies
(``nand_ready``, ring bit 28). What each soft reset does to traffic in flight
is given under "Resets" in :doc:`interface`.

Programming the ring
^^^^^^^^^^^^^^^^^^^^

The ring is written and read in frames of 64 bits on ``clk_ring``:

#. Shift the 64 bits in on ``ring_sdi``, bit 0 first, one bit at each rising
   edge with ``ring_upd`` low. The first bit shifted in ends in bit 0.
#. Hold ``ring_upd`` high for one rising edge. The writable fields take the
   frame, and the whole chain is loaded with the current values.
#. Shift the next frame in. Bit 0 of the loaded values comes out on
   ``ring_sdo`` first, so you read the result of the last update while you
   write the next one.

The writable fields are bits 15:0. An update writes all of them, so every
frame must carry the values that you want to keep. After ``rst_n`` they read
``1140h``: ``retry_limit`` 4, ``nvddr_enable`` 1 and ``wr_dly_tap`` 8. The
fields are listed under "Register ring" in :doc:`interface`. Inputs are
sampled and ``ring_sdo`` launched with 40 ns of the 100 ns period each way.

NAND interface mode
^^^^^^^^^^^^^^^^^^^

After each NAND reset the sequencer runs SDR timing mode 0, resets die 0 and
then die 1, and switches both to NV-DDR timing mode 4 by SET FEATURES ``01h``
with the parameter ``14h``. It then runs NV-DDR at 50 MHz. ``nand_wp_n`` stays
low until this has ended, and ``nand_ready`` (ring bit 28) is 1 from then on.
You do nothing for this in normal operation.

The dies stay in SDR timing mode 0 when ``nvddr_enable`` is 0 as the NAND
domain leaves reset. To run them so, write a frame with ``soft_rst_nand`` at 1
and ``nvddr_enable`` at 0, then one with both at 0.

Write tap training
^^^^^^^^^^^^^^^^^^

The write DQS passes a delay line whose tap is ``wr_dly_tap`` (ring bits
12:9). No single tap passes at both the slow and the fast corner, and the reset
tap 8 fails write hold on a slow part, so you must train the tap after every
``rst_n`` and before the first program. The procedure is given under "Write tap
training" in :doc:`interface`, and the taps that pass at each corner on the
routed layout are in :doc:`nand`. On the layouts from release 1.3 on the write
strobe reaches the DQS pad sooner, so the slow corner passes at taps 2 and 3
(1.3 and 1.4.1) or 2 to 4 (1.5.1 and 1.6.1) and training picks tap 3, where
1.1 and 1.2 pass at taps 1 and 2 and training picks tap 2; the fast corner
passes at taps 8 to 15 on every layout and training picks tap 12.

Timing results
--------------

Every mode is timed on the extracted layout at the slow corner (1.08 V, 125 C)
and at the fast corner (1.32 V, -40 C), with 5% on-chip variation, 0.25 ns of
setup and 50 ps of hold uncertainty. The tables below are from release 1.1's
sign-off run, r16, on the database of commit d3e81b0. Release 1.2's run, r18,
gives every slack item within 5.2 ps of them (setup unchanged), so they hold
for 1.2's views too; ``runs/r18_release.rst`` has 1.2's figures. Total negative
setup counts every setup, output setup and recovery check. The SRAM slack
covers every functional path into and out of the eight macros. Scan shift runs
at 50 ns, so its slack is large.

.. include:: signoff_timing.inc

``doc/integration_tables.py signoff`` writes these tables from the sign-off
report and its timing facts, after it has checked that the figures recorded
in ``runs/signoff.csv`` are the same run's. Run it on the release run's report
to refresh them.

Three results of r16 concern you at the pads:

* The write data on ``nand_io`` meets its window at both corners only at the
  trained tap: on r16's layout the slow corner is timed at tap 2 and the fast
  one at tap 12, the taps that training picks there (see "Write tap training"
  in :doc:`interface`). At the reset tap 8 the slow corner misses write hold.
* The NAND PHY's falling-edge registers sit about 1.1 ns (slow) and 0.9 ns
  (fast) behind its rising-edge ones, because the pad input cells pass a
  falling clock edge later than a rising one. The strobe edges that these
  registers serve pass the same pads, and the sign-off lists them as clocked
  apart; every other port register is within the 0.6 ns allowed.
* The sign-off's check of the ``nand_io`` output budgets fails in func and
  bist, because it reads the write strobe's latency as a shift of the budget
  (the strobe is defined on the DQS bond pad). The constraints set exactly the
  specification's 2.0 ns either side of each DQS edge, and the write slack
  items pass.

The ``host_data`` pads drive the specification's 10 pF board load, which with
the pad's own pin comes to 10.28 pF, just past the 10 pF edge of the pad's
delay tables. Their clock to out is timed by extrapolation there.

Static IR drop
--------------

.. include:: signoff_ir.inc

The drop is static, from the power of the testbench's sustained workload, with
ideal supplies at one point on the stub of each core supply pad. The pads' own
current is left out, and ``IOVDD`` and ``IOVSS`` feed no logic, so they are not
analysed. The whole sign-off run analyses the drop at the typical corner's
power; the slow and fast rows come from runs of the same power and IR items
on the same layout with ``signoff/oatmeal_ir_slow.toml`` and
``signoff/oatmeal_ir_fast.toml``, which set only the power corner. The whole 3% limit of each core rail belongs to this
die, which has no hierarchy.

Test
----

Test pin map
^^^^^^^^^^^^

Scan runs with ``test_mode`` high for the whole test. Every clock domain then
runs from the ``clk_core`` pad, every reset comes straight from ``rst_n``, and
the clock gates are on. ``test_mode`` alone sets the pads below, so no shift
pattern reaches the dies.

========================================  =================================================
pad                                       in test mode
========================================  =================================================
``test_mode``                             high, static
``scan_en``                               high to shift, low to capture
``clk_core``                              shift clock, 20 MHz (50 ns)
``rst_n``                                 high while the chains shift
``host_data[3:0]``                        scan inputs of chains 0 to 3
``host_data[7:4]``                        scan outputs of chains 0 to 3
``host_data[15:8]``                       driven low
``host_wready``, ``host_rvalid``          low
``ring_sdo``                              low
``nand_ce_n[1:0]``                        high, so both dies ignore the bus
``nand_wp_n``                             low
``nand_we_n``, ``nand_re_n``              high
``nand_cle``, ``nand_ale``                steady while the chains shift
``nand_io[7:0]``, ``nand_dqs``            not driven
``clk_nand``, ``clk_host``, ``clk_ring``  not used
``host_wvalid``, ``host_rready``          not read while the chains shift
``nand_rb_n[1:0]``                        not read while the chains shift
``ring_sdi``, ``ring_upd``                not read while the chains shift
========================================  =================================================

Only the shift is signed off (mode ``scan_shift``). The capture cycle with
``scan_en`` low has no constraints of its own.

You leave test mode in the order that :doc:`interface` gives under "Leaving
test mode": ``scan_en`` low, ``rst_n`` low for at least 8 ``clk_core`` cycles
while ``test_mode`` is still high, then ``test_mode`` low, then ``rst_n`` low
for at least 8 more cycles. The reset step clears the reset synchronizers through
their test bypass before ``test_mode`` hands the resets back to them, so no
register acts on its scanned contents. The chip benches of 1.1 to 1.5 drop
``test_mode`` and ``rst_n`` together in ``reset_pad``, which lies outside
this sequence, and their gate-level result then depends on the layout's
chain order. Only the double-density part's bench follows the sequence.

The four chains run from ``host_data[n]`` to ``host_data[n+4]``. Chain 0 holds
the NAND PHY's falling-edge flops, so a bit passes some pairs of its flops in
one cycle and its shift takes fewer cycles than it has flops. The shift cycles
count from a bit applied at the scan input to the same bit at the scan output,
with the inputs changed and the outputs strobed after each falling edge of
``clk_core``, as the project's scan shift simulation does.

.. include:: scan_chains.inc

Memory BIST
^^^^^^^^^^^

BIST tests all eight macros in parallel with March C-, at the core clock and
with ``test_mode`` low. You run it from the ring:

#. Wait until no command is outstanding and the NAND side is idle.
#. Write a frame with ``bist_start`` (bit 3) at 1 and the other writable
   fields as you want them, such as ``1148h`` after reset. A change of the bit
   from 0 to 1 requests a run. It is judged within four ``clk_ring`` cycles of
   the update and refused if a command is outstanding or the sequencer is
   busy.
#. Read the ring. ``bist_busy`` is 1 while the run goes on, and
   ``host_wready`` is held low meanwhile. ``bist_refused`` set means that the
   request was not taken.
#. When ``bist_busy`` is 0 and ``bist_done`` is 1, read ``bist_fail``. All
   zero means that every macro passed.
#. Write ``bist_start`` back to 0 before you request another run.

=======  =================  ============================================================
bits     field              meaning
=======  =================  ============================================================
3        ``bist_start``     a change from 0 to 1 requests a run
16       ``bist_busy``      the run goes on
17       ``bist_done``      a run has ended since ``rst_n``
18       ``bist_refused``   the last request was refused
26:19    ``bist_fail``      one bit a macro that failed: bits 19 to 22 buffers 0 to 3,
                            bits 23 to 26 history banks 0 to 3
27       ``sweep_done``     the history sweep after the run has ended
=======  =================  ============================================================

A run takes 10,859 core cycles from the request to its end (92 us at
118 MHz), as derived under "Memory BIST" in :doc:`infrastructure`. The chip
testbench measured 10,874 core cycles from the ring update to the host port
reopening in r16, against the limit of 20,000, and the BIST run passed on the
routed netlist. A run clears every history record, so the next reads of each
block start from offset 0.

Square part (releases 1.5 and 1.5.1)
------------------------------------

Release 1.5 is release 1.4's function in a die of 2,767 x 2,765 um for a
second package, whose substrate reaches all four edges. The pad cells, bond
pads, seal ring, clocks, budgets and loads are the first part's. What you
read above of the bottom pad row, the first part's outline and its tables
holds for releases 1.0 to 1.4 only. This section gives the square part's own
ring and results.

.. image:: square_layout.png
   :width: 100%
   :alt: final layout of the square part, history banks along the top, buffers in two rows above the NAND pads

The final layout of 1.5.1 in the release run r23 (commit 56de900), drawn by
``flow/picture.tcl`` and reduced to 64 colours for the repository, which
has 1.5's floorplan and ring. The tables of this section are that layout's.
The four
history banks stand in two rows against the top edge, the four buffers in
two rows above the NAND pads with their pins facing one channel, and the
logic band between them.

Hand-off views
^^^^^^^^^^^^^^

``make square-views`` builds the square part's views from its final
database in ``build/square/flow`` into ``build/square/views``: the GDS, LEF,
netlist, the three modes' constraints, the parasitics at three corners and
the timing models of each mode at the slow and fast corners. They share
nothing with the first part's views but the netlist's function.

Bonding order
^^^^^^^^^^^^^

Each edge holds one signal group in signal order counterclockwise, with one
I/O and one core supply pair, as "Pad ring of the square part" in
:doc:`plan` states. Positions count counterclockwise from the start of each
edge: the bottom edge left to right, the right edge bottom to top, the top
edge right to left and the left edge top to bottom. The supply pads keep the
first part's instance names, so the table gives each pad's net and instance.
Each bond pad centre is in um from the die's lower left corner.

.. include:: square_bonding_order.inc

``python3 doc/integration_tables.py --run RUN layout --part square`` writes
this table and the two below from the final DEF, after holding the ring to
the plan's table with ``checks/bonding_order.py --part square``. The same
check runs on the final DEF and GDS in ``make square-signoff``.

Test pin map
^^^^^^^^^^^^

Test mode works as in the first part ("Test pin map" above). The pads that
take part, with their places on the square die:

.. include:: square_test_pins.inc

The four chains run from ``host_data[n]`` to ``host_data[n+4]`` on the right
edge:

.. include:: square_scan_chains.inc

Timing and static IR drop
^^^^^^^^^^^^^^^^^^^^^^^^^

Every mode is timed on the square part's extracted layout at the slow and
fast corners, as for the first part. The tables come from the sign-off run
of r23 (1.5.1), and the drop at the slow and fast corners from runs of the power and
IR items on the same layout with ``signoff/oatmeal_square_ir_slow.toml`` and
``signoff/oatmeal_square_ir_fast.toml``.

.. include:: square_signoff_timing.inc

.. include:: square_signoff_ir.inc

Double-density part (releases 1.6 and 1.6.1)
--------------------------------------------

Release 1.6 is release 1.4's function for the first package's next version,
which carries two double-density MLC dies of 4,096 blocks each. The host's
block field, the NAND row address and the history record index are one bit
wider, so the chip keeps 8,192 history records in four banks of 1,024 words
(:doc:`interface`, "Double-density part"). The die keeps the first part's
width of 4,086.0 um, its pad ring and the bottom-row order; it is taller,
4,086.0 x 2,220.66 um, for the larger banks. The pads, clocks, supplies,
reset, ring, NAND interface mode, write tap training and test mode are the
first part's, as given above.

.. image:: dd_layout.png
   :width: 100%
   :alt: final layout of the double-density part, the four history banks along the top, the buffers above the NAND pads

The final layout of 1.6.1 in the release run r23 (commit 56de900), drawn by
``flow/picture.tcl`` and reduced to 64 colours for the repository, which
has 1.6's floorplan and ring. The tables of this section are that layout's.

Hand-off views
^^^^^^^^^^^^^^

``make dd-views`` builds the double-density part's views from its final
database in ``build/dd/flow`` into ``build/dd/views``, with the same files
and the same views check as the first part's. Its netlist differs from
1.4's in the wider block, row and record paths and in the banks' BIST bus.

Bonding order
^^^^^^^^^^^^^

The pad ring is the first part's: the same pads in the same places along
each edge, counted as above, on the taller die. Each bond pad centre is in
um from the die's lower left corner.

.. include:: dd_bonding_order.inc

``PACKAGE=dd python3 doc/integration_tables.py --run RUN layout --def
build/dd/flow/final.def --part dd`` writes this table and the chain table
below from the final DEF, after holding the ring to the plan's bonding
order. The same check runs on the final DEF and GDS in ``make dd-signoff``.

Test pin map
^^^^^^^^^^^^

Test mode uses the first part's pads and the sequence for leaving it given
under "Test pin map" above. The double-density bench leaves test mode by
that sequence in ``reset_pad``: ``scan_en`` low, ``rst_n`` low for at least
8 ``clk_core`` cycles, ``test_mode`` low, and ``rst_n`` high at least 8
cycles later, and it checks that no NAND pin moves before the sequencer's
first command. The four chains of this layout:

.. include:: dd_scan_chains.inc

Memory BIST
^^^^^^^^^^^

You run BIST from the ring as in the first part, and ``bist_fail`` has the
same bits. The banks march their 1,024 words while each buffer runs port A
and then port B over its 512 words, and the history sweep clears all 1,024
words of each bank after the run. The chip testbench measured 11,386 core
cycles from the ring update to the host port reopening in r22 and again in
r23 on 1.6.1's sources, against the limit of 20,000, and the BIST run passed
on the routed netlist.

Timing and static IR drop
^^^^^^^^^^^^^^^^^^^^^^^^^

Every mode is timed on the double-density part's extracted layout at the
slow and fast corners, as for the first part. The tables come from the
sign-off run r25 of 1.6.1's layout, and the drop at the slow and fast corners
from r23's runs of the power and IR items on the same layout with
``signoff/oatmeal_dd_ir_slow.toml`` and ``signoff/oatmeal_dd_ir_fast.toml``.

.. include:: dd_signoff_timing.inc

.. include:: dd_signoff_ir.inc

SDR turn-round parts (releases 1.4.1, 1.5.1 and 1.6.1)
------------------------------------------------------

Releases 1.4.1, 1.5.1 and 1.6.1 are 1.4, 1.5 and 1.6 with the SDR
turn-round of the NAND bus engine: after a data output in SDR timing mode 0
the chip drives DQ no sooner than 220 ns and lowers WE_n no sooner than
280 ns after RE_n's last rise, on either die outside a ``rst_n``
(:doc:`nand`, "Bus timing").
Releases up to 1.6 drive DQ 80 ns and lower WE_n 140 ns after it when a
command is queued, so run them in NV-DDR or give the dies a tRHZ of at most
80 ns. In NV-DDR the three parts behave as their predecessors, and their
pads, pin shapes, pin order, outlines, bonding orders and test pins are
those of 1.4, 1.5 and 1.6.

1.4.1 has 1.3's cells, placement and clock tree; its views differ from 1.4's
in the metal and via layers of the change and in the timing models and
parasitics near it. 1.5.1 and 1.6.1 are new layouts of the same floorplans,
so every view of theirs is new; the square and double-density sections
above give their tables. All three are signed off at the write taps that
training picks on them, slow tap 3 and fast tap 12. 1.4.1's timing comes
from the sign-off run r24:

.. include:: edge_signoff_timing.inc

.. include:: edge_signoff_ir.inc

