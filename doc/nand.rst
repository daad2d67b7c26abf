NAND side
=========

The NAND side is two units on ``clk_nand``. ``nand_seq`` takes reads, rereads,
programs and erases from the core, turns them into ONFI operations for the two
dies, and moves codewords between the dies and the buffers through port A.
``nand_phy`` drives the pads. It launches commands, addresses and write data,
forwards CLK and the write strobe through delay lines, and captures read data
on the delayed read strobe.

====================  =================================================================
file                  contents
====================  =================================================================
``nand_seq.sv``       crossings, command queue, die state and scheduler
``nand_bus.sv``       bus cycle engine (one command, address, wait or burst at a time)
``nand_porta.sv``     port A streams: read pairs into buffer words, buffer words into
                      write pairs
``nand_pkg.sv``       engine operation codes and sector sizes
``nand_phy.sv``       pad-side launch, strobe gates, delay lines, read FIFO
``nand_clk_mux.sv``   kit mux that selects WE_n or CLK for ``nand_we_n``
``dly_line.sv``       chain of kit delay cells
``dly_tap.sv``        delay line with a four-bit tap select (the write line)
====================  =================================================================

Sequencer
---------

Operations
^^^^^^^^^^

The sequencer issues these bus sequences. A column is ``1056 * sector`` and a
row is ``{block, page}`` (see "NAND side" in :doc:`interface`).

===================  ====================================================  ===========================================
action               bus sequence                                          taken when
===================  ====================================================  ===========================================
reset                ``FFh``                                               after reset, die 0 then die 1
timing mode          ``EFh``, ``01h``, wait, ``14h 00h 00h 00h``           after both resets, when ``nvddr_enable``
read offset          ``EFh``, ``89h`` or ``8Ah``, wait, offset, 3 zeros    the die's setting differs from the read's
array read           ``00h``, 2 column, 3 row, ``30h``                     the die's page register does not hold the
                                                                           page at the read's offset
sector output        ``05h``, 2 column, ``E0h``, wait, 528 data cycles     a read or reread has a buffer
sector continuation  528 data cycles                                       the die's column already points at the sector
program              ``80h``, 2 column, 3 row, wait, 8 x 528 data cycles,  at the head of the queue
                     ``10h``, R/B, ``70h``, wait, status
erase                ``60h``, 3 row, ``D0h``, R/B, ``70h``, wait, status   at the head of the queue
program cut off      ``FCh`` (``FFh`` in SDR), R/B                         a core reset came in the program's data
                                                                           input, see `Resets`_
===================  ====================================================  ===========================================

In NV-DDR a parameter of SET FEATURES goes out as one data pair with the same
byte on both edges, and the status comes back as one data-output pair whose
first byte is used. In SDR timing mode 0 each parameter and status byte is one
WE_n or RE_n cycle. The sequencer watches R/B on ``nand_rb_n`` and never polls
with READ STATUS while a die is busy.

Queue order and look-ahead
^^^^^^^^^^^^^^^^^^^^^^^^^^

Commands enter a sixteen-entry queue in host order. The current operation is
the oldest reread if there is one, else the head of the queue. Each time the
bus is free the scheduler takes one step, in this order:

#. Look-ahead: find the first read in the queue on the other die than the
   current operation, scanning no further than the first program or erase.
   When that die is ready and its page register does not hold the read's page
   at the read's offset, set the offset (if it differs) or start the array read.
#. Current read or reread: when its die is ready, set the offset if it
   differs, else start the array read if the page register misses, else, when
   the read has a buffer (the reread's own, or the next grant) and a done slot
   is free, move the sector.
#. Current program or erase: when its die is ready and no read data are still
   arriving, run it to the end alone on the bus.

Sectors therefore reach the buffers in command order, rereads first, and one
array read serves every later read of the same page at the same offset. A
program or erase is a barrier: no array read of a command behind it starts
before it ends. A data output starts only once its buffer is known, and the
grants are taken in command order, one for each read and eight for each
program.

The look-ahead sees only the commands that have reached the queue. The host
may have 16 commands outstanding, and at most four of them hold buffers past
the NAND side, so in a stream of eight-sector pages the next page on the
other die is already queued when the current page starts. Its array read is
then hidden while tR stays below about seven sector times (74 us).

Die state
^^^^^^^^^

=====================  ============================================================================
state                  meaning
=====================  ============================================================================
page register tag      row and offset of the last array read; cleared by program and erase
offset settings        the lower-page (``89h``) and upper-page (``8Ah``) offsets; 0 after reset,
                       unknown after a cut-off program, so that the next read sets them again
busy guard             24 cycles counted once the engine has left the die, then R/B decides
stream                 die and next sector of a data output that the bus can continue without
                       CHANGE READ COLUMN; cleared by any other bus sequence
=====================  ============================================================================

Sharing the bus
^^^^^^^^^^^^^^^

Only one die is selected at a time. To change dies the engine ends a read
burst, raises W/R_n, deselects for one cycle and selects the other die two
cycles before its first cycle. Consecutive sectors of one page on one die go
out as back-to-back bursts with one idle cycle between them. A look-ahead
array read on the other die costs about 48 cycles and the first sector after a
change of die about 29 cycles, because each needs the turnaround, the die
change, CHANGE READ COLUMN and tCCS.

State machine
^^^^^^^^^^^^^

============  ===========================================================================
state         what the scheduler does
============  ===========================================================================
reset         RESET to die 0 and die 1, wait for both R/B
mode          SET FEATURES ``01h`` to both dies, wait, deselect, wait 1 us, switch to NV-DDR
decide        take one step of the order above
emit          hand the steps of one bus sequence to the engine
program       take a grant for each sector, send it, report it; after a core reset go to
              abort instead
confirm       ``10h``, or ``FCh`` after a core reset
busy          wait for R/B, then READ STATUS
status        take the status byte and report the end
abort         ``FCh`` sent: wait for R/B, report nothing
============  ===========================================================================

Bus timing
^^^^^^^^^^

The engine times every cycle from ``clk_nand`` (20 ns). A die on this bus must
accept these figures.

=================================  =============================  =======================================
parameter                          NV-DDR                         SDR timing mode 0
=================================  =============================  =======================================
command or address cycle           1 CLK cycle, every 2nd cycle   WE_n low 60 ns, cycle 100 ns
data output                        1 pair a CLK cycle while ALE   RE_n low 80 ns, cycle 120 ns, byte
                                   and CLE are high, W/R_n low    sampled 70 ns after RE_n falls
data input                         1 pair a DQS cycle             WE_n low 60 ns, cycle 100 ns
tADL, address to data              200 ns                         200 ns
tWHR, ``70h`` to status            at least 120 ns                at least 120 ns
tCCS, ``E0h`` to data output       at least 240 ns                at least 300 ns
tWB, before R/B is trusted         440 ns after the last cycle    440 ns after the last cycle
tITC, after the timing mode        1 us with both CE_n high       none
W/R_n low to the first data cycle  4 cycles                       none
last data cycle to W/R_n high      at least 3 cycles              none
W/R_n high to DQ driven            3 cycles                       none
RE_n's last rise to DQ driven      none                           at least 220 ns (tRHZ), on either die
RE_n's last rise to WE_n low       none                           at least 280 ns (tRHW), on either die
DQS write preamble, postamble      at least 1.5 and 3 cycles      none
=================================  =============================  =======================================

The two SDR turn-round rows hold for releases 1.4.1, 1.5.1 and 1.6.1: after
an SDR data output, a data output of ``70h`` status included, the engine waits
in ``E_WAIT`` for seven cycles before it takes the next operation, on the same
die or the other. In releases 1.1 to 1.6 a command queued behind an SDR data
output drives DQ 80 ns and lowers WE_n 140 ns after RE_n's last rise, inside
ONFI's tRHZ (up to 200 ns) and tRHW (at least 200 ns). A ``rst_n`` during an
SDR data output raises CE_n and RE_n at once, and the RESET that follows
drives DQ no sooner than 150 ns and lowers WE_n no sooner than 210 ns after
them, whatever the length of the pulse (ONFI tCHZ 100 ns, tRHW 200 ns).

The table and this paragraph count ``clk_nand`` cycles at the PHY's output
flops. At the pads, the output and reset paths of the routed layouts take up
to 5.3 ns off the two SDR turn-round rows and up to 8.8 ns off the two reset
figures, which stay inside the ONFI limits: at the slow corner, 214.7, 277.9,
141.2 and 204.4 ns on 1.5.1, the least of the three parts (run r27,
``make pad-turnround``).

A die may pause a data output or input when ALE and CLE fall and resume it
when they rise again, keeping its column. A RESET ``FFh`` is always issued in
SDR timing, which a die in NV-DDR also latches as a command cycle.

Port A
^^^^^^

A read writes the 528 pairs of a sector as 264 words, word ``w`` at address
``w`` of the granted buffer, the first byte of the first pair in bits 7:0. A
program sector reads the 264 words of its buffer with up to four words in
flight and sends them as pairs. ``a_men`` has at most one bit set. Reads and
writes on port A never overlap, because a program starts only after every
read sector is in its buffer.

When ``a_hold`` is high the scheduler starts nothing, and ``a_held`` rises
once no read is arriving, no program sector is being sent and no port A
request is in flight. ``a_held`` falls with ``a_hold``.

Done reports
^^^^^^^^^^^^

=====  ================================  ==================================================
kind   when                              fields
=====  ================================  ==================================================
0      the last word of a read or        buffer
       reread is written
1      the last word of a program        buffer
       sector has been read and sent
2      the status of a program or        fail bit from status bit 0
       erase has been read
=====  ================================  ==================================================

The scheduler starts a transfer only while the done FIFO has room for three
more reports, so a report is never lost.

Resets
^^^^^^

A NAND reset (``rst_nand_n``) stops the bus at once. The PHY's output flops
reset asynchronously to CE_n high, WP_n low, WE_n and RE_n high, and no DQ or
DQS drive, and port A goes idle. When the reset ends the sequencer starts
again with RESET of both dies.

A core reset reaches the sequencer as ``rst_nand_x_core_n``. The crossing ends
empty, the queue is dropped, and nothing new starts until the reset ends. The
bus sequence in progress runs to its end:

* a sector output ends on the bus, writes nothing more to port A and is not
  reported;
* a program still in its data input finishes the sector on the bus, sends
  no more sectors and no ``10h``, and ends with SYNCHRONOUS RESET (``FCh``) of
  its die, then waits for R/B and reports nothing. The page stays erased and
  the die stays in NV-DDR. Because the die may have dropped its read offsets,
  the sequencer sets them again before the die's next read. With
  ``nvddr_enable`` low the dies run SDR, which has no ``FCh``, and a plain
  RESET (``FFh``) is sent instead;
* an erase, or a program already confirmed, waits for R/B and reads the status
  unreported.

``nand_idle`` then rises, and the core may reuse the buffers.

``nand_idle`` is high when initialization has ended, the queue and the
crossing FIFOs hold nothing, the scheduler is deciding with nothing to do, the
engine is idle and port A is quiet. ``nand_ready`` is high once
initialization has ended. Both reach ``clk_core`` through a two-flop
synchronizer and are low while ``rst_core_x_nand_n`` is low.

Sequencer ports
^^^^^^^^^^^^^^^

The core-side channels and port A are those of "Sequencer, core side" in
:doc:`units`. The clocks and resets are named as in "Clocks and resets" there.

=========================  =====  ============  ===============================================
signal                     dir    clock         meaning
=========================  =====  ============  ===============================================
``clk_core_g``             in                   core ends of the crossings
``clk_nand_g``             in                   everything else
``rst_nand_n``             in     clk_nand      NAND domain
``rst_core_x_nand_n``      in     clk_core      core ends of the crossings
``rst_nand_x_core_n``      in     clk_nand      NAND ends of the crossings
``nvddr_enable``           in     clk_nand      ring bit 8, already synchronized
``a_hold``                 in     clk_nand      already synchronized
=========================  =====  ============  ===============================================

``nand_phy`` takes ``wr_dly_tap[3:0]`` (ring bits 12:9) from ``cfg_ring``, already
synchronized into ``clk_nand``.

Sequencer to PHY
----------------

Every signal from the sequencer is a register on the rising edge of
``clk_nand``. The PHY launches the control pins and the output enables on the
falling edge that follows, half a cycle later, so that they are centred on
CLK's next rising edge. Write data go out in the next cycle on both edges.

=====================  =====  =================================================================
signal                 dir    meaning
=====================  =====  =================================================================
``bus_nvddr``          in     NV-DDR: ``nand_we_n`` carries CLK and ``nand_re_n`` carries W/R_n;
                              changed only while both CE_n are high
``bus_ce_n[1:0]``      in     CE_n of die 0 and die 1
``bus_cle``            in     CLE
``bus_ale``            in     ALE
``bus_wp_n``           in     WP_n
``bus_we_n``           in     WE_n in SDR; unused in NV-DDR
``bus_re_n``           in     RE_n in SDR, W/R_n in NV-DDR (0 read)
``bus_dq_oe``          in     drive ``nand_io``
``bus_dq_ddr``         in     1: ``bus_dq_rise`` goes out on the next rising edge and
                              ``bus_dq_fall`` on the falling edge after it; 0: ``bus_dq_rise``
                              goes out on the falling edge with the control pins
``bus_dq_rise[7:0]``   in     first byte of a pair, or the command, address or SDR byte
``bus_dq_fall[7:0]``   in     second byte of a pair
``bus_dqs_oe``         in     drive ``nand_dqs`` (low while it does not toggle)
``bus_dqs_en``         in     toggle DQS once in the next cycle, with the pair of ``bus_dq_ddr``
``bus_rd_open``        in     open the read strobe gate; only while the die holds DQS low
``rx_valid``           out    ``rx_pair`` holds a captured pair, one a cycle at most
``rx_pair[15:0]``      out    first byte in bits 7:0, second in 15:8
``sdr_data[7:0]``      out    ``nand_io`` sampled at every rising edge, for SDR reads
``rb_n[1:0]``          out    ``nand_rb_n`` after a two-flop synchronizer
=====================  =====  =================================================================

The sequencer must take ``rx_pair`` in the cycle that ``rx_valid`` is high,
because the read FIFO has no full flag. A burst of N data-output cycles gives
exactly N pairs. The first cycle after a ``bus_dq_ddr`` burst must be idle on
DQ, because its non-DDR byte is not launched. ``nand_phy`` also takes
``clk_nand`` (``clk_nand_g``), ``rst_n`` (``rst_nand_n``) and ``test_mode``, and
has the pad-side signals of "NAND PHY" in :doc:`units`.

PHY
---

Write path
^^^^^^^^^^

Each DQ bit is the XOR of a rising-edge flop and a falling-edge flop. Every
clock edge changes one of them, so the pad changes exactly at the edge and
never glitches, and each byte is timed as an ordinary path from its launching
flop. The write strobe is ``clk_nand`` delayed by the write line and gated by a
latch clock gate whose enable is a rising-edge flop, so DQS rises the line's
delay after the DQ launch and falls the same delay after the next one.

The write line's length is set by four select flops (``write_tap``) that drive
the S pins of its tap muxes. They take ``wr_dly_tap`` only at a rising edge
where DQS is not driven and the gate's enable is low, because a mux change can
put a short pulse on the line. The gate is closed then, and it opens at least
two cycles later, after the line has settled. A change of ``wr_dly_tap`` during
a program therefore takes effect between two sectors, and you should still
change it only while no program runs, as the interface chapter asks. A reset
of the NAND domain returns the flops to tap 8.

CLK is ``clk_nand`` delayed by the clock line, selected onto ``nand_we_n`` by a
kit mux while ``bus_nvddr`` is high. In SDR the mux passes the WE_n flop.
Commands, addresses, CE_n, CLE, ALE and W/R_n are launched on the falling edge
of ``clk_nand``, half a cycle before the CLK edge that latches them.

Read path
^^^^^^^^^

``nand_dqs`` passes a second latch clock gate, opened by ``bus_rd_open`` only
while the die drives DQS low in its preamble or postamble, then the read line.
The delayed strobe captures the first byte of each pair on its rising edge, and
on its falling edge writes the pair into an eight-entry FIFO and advances a
Gray-coded write pointer. The pointer reaches ``clk_nand`` through a two-flop
synchronizer, and the read side pops one pair a cycle. The strobe-domain flops
reset straight from ``rst_n`` because their clock is gated off in reset, so no
edge can meet the release.

Test mode
^^^^^^^^^

With ``test_mode`` high the PHY holds CE_n high, WE_n and RE_n high, CLE and
ALE low, WP_n low and both output enables low, whatever its flops hold. The
read strobe domain is clocked from ``clk_nand`` (``clk_core`` in test mode)
through a kit mux so that its flops shift with the chains.

Timing constraints
^^^^^^^^^^^^^^^^^^

The constraints need these clocks and checks:

* ``nand_ck``: generated at ``nand_we_n`` from ``clk_nand`` through
  ``u_phy/u_clock_line``. CLE, ALE, CE_n, WP_n, W/R_n and the command and
  address bytes on ``nand_io`` are output paths from the falling edge of
  ``clk_nand``, held 2.0 ns either side of its rising edge. Write data leave on
  the rising edge too, but the die takes them on DQS, so paths from the rising
  edge of ``clk_nand`` are not checked against CLK.
* ``nand_dqs_wr``: generated from ``clk_nand`` through ``u_phy/u_write_line``,
  ``u_phy/u_dqs_gate`` and the DQS pad, on the pin of the DQS bond pad. The
  timer traces no clock into the bidirectional ``nand_dqs`` port, and a clock
  on the pad cell's own pin would stop the read strobe there, so the bond pad,
  a leaf of the port's net, carries it. DQ is held 2.0 ns either side of both
  its edges. The DQ launched by a ``clk_nand`` edge is captured by the strobe
  edge of the same cycle, so the setup check of each edge is one cycle earlier
  than the default (a multicycle of 0, rising to rising and falling to
  falling). Hold stays with the opposite edge, which launches the next byte.
  ``dq_oe_q`` rises at least two cycles before the first DQS edge and falls
  only after the postamble, so the DQ enable is not checked against DQS.
* strobe gate: ``dqs_en_q`` is captured by the gate on the same cycle's
  delayed edge (a multicycle of 0 for setup, with hold against the edge
  before), see `Write line taps`_.
* write line tap: case analysis on the S pins of
  ``u_phy/u_write_line/u_select0`` to ``u_select3`` (bit 0 to 3), set to the
  tap that training picks at the corner on the routed layout, the middle
  passing tap and the higher one of two: at the slow corner tap 3 (``0011``)
  on the layouts from 1.3 on, which carry spare islands, and tap 2 (``0010``)
  on those of 1.1 and 1.2; tap 12 (``1100``) at the fast corner; the reset tap
  8 otherwise. ``checks/strobe_window.py`` times every tap of a routed layout
  and fails where the constraints time another tap than training picks; the
  passing taps of each release are under `Write line taps`_. Without a tap the
  timer would mix the paths of all sixteen.
* tDQSS: every write DQS edge at ``nand_dqs`` lies within 5.0 ns of the
  matching rising edge of ``nand_ck`` at ``nand_we_n``, both ways, at both
  corners. The timer does not compare two clocks at their pins, so
  ``checks/strobe_window.py`` and the testbench's die model hold this.
* ``nand_dqs_rd``: on the ``nand_dqs`` input, through ``u_phy/u_read_gate`` and
  ``u_phy/u_read_line``. DQ arrives within 1.0 ns of each edge, and each byte
  is captured by the delayed edge that came with it (a multicycle of 0 for
  setup, for paths through the DQ pads' inputs), with hold against the next
  edge's byte.

The cells of each line (``u_phy/u_write_line``, ``u_phy/u_clock_line``,
``u_phy/u_read_line``) are placed as one group beside the NAND pads, so that
their wires stay short and alike.

Delay lines
-----------

Both strobe windows depend on the delay cells, which are about 2.3 times
slower at the slow corner (1.08 V, 125 C) than at the fast one (1.32 V,
-40 C). No single write line puts DQS inside the DQ window at both corners
with room to spare, so the write line has a tap select and each corner is
signed off at its own tap. The clock and read lines are fixed.

The figures below come from the kit's Liberty tables, with each cell driving
the next and 3 fF of wire, a 0.15 ns slew at the ``clk_nand`` leaf, 8 pF on
every NAND pad and a 1 ns board edge into the input pads. They are estimates
until placed and extracted timing replaces them. ``checks/strobe_window.py``
computes them from the kit's Liberty files and the line parameters of
``rtl/nand_phy.sv``, prints the tables of this section, and exits nonzero when
a sign-off margin falls under 0.1 ns or the typical centre tap is not the
reset value of ``wr_dly_tap``.

====================  =========  ============  =========
cell, in a chain      slow (ns)  typical (ns)  fast (ns)
====================  =========  ============  =========
sg13g2_dlygate4sd3_1  0.605      0.382         0.260
sg13g2_dlygate4sd2_1  0.313      0.200         0.135
sg13g2_dlygate4sd1_1  0.229      0.144         0.095
====================  =========  ============  =========

Each check derates late paths by 1.05 and early paths by 0.95 on the parts
that are not shared (everything after the ``clk_nand`` leaf), and subtracts
0.25 ns of uncertainty from a setup-type check and 0.05 ns from a hold-type
check. The write checks, for a DQS edge and the DQ launched with it, are:

* setup: 0.95 x (line + gate + pad) - 1.05 x (DQ launch + pad) - 2.0 - 0.25
* hold: 10.0 + 0.95 x (DQ launch + pad) - 1.05 x (line + gate + pad) - 2.0 - 0.05

Setup binds at the fast corner and hold at the slow one. At the slow corner
the window between the two is about 3.8 ns wide, and at the fast corner
about 4.4 ns, but the two windows do not overlap by more than a few tens of
picoseconds. A line that fits the slow corner (about 8 cells) leaves the fast
corner 0.6 ns short of setup, and one that fits the fast corner (about 19
cells) misses hold at the slow corner by over 5 ns. The read checks put the
delayed strobe, less flop setup or hold from the Liberty tables and 0.6 ns
(slow) or 0.25 ns (fast) of capture tree, against DQ that may move 1.0 ns
either side of the strobe edge. tDQSS compares each DQS edge with the same
CLK edge at the pins, limited to 5.0 ns (a quarter of tCK) either way.

Write line taps
^^^^^^^^^^^^^^^

``u_phy/u_write_line`` is a ``dly_tap``: 5 ``sg13g2_dlygate4sd3_1`` cells, then
four stages of 1, 2, 4 and 8 cells, each either passed or bypassed by a
``sg13g2_mux2_1`` (``u_select0`` to ``u_select3``) whose S pin is bit 0 to 3 of
the tap. Tap ``n`` therefore has ``5 + n`` cells and always four muxes. The
line's delay below runs from the ``clk_nand`` leaf to the strobe gate's CLK
pin. Each window gives write setup / write hold slack in ns.

===  =====  =========  =============  ============  =============  =========  =============
tap  cells  slow line  slow window    typical line  typical        fast line  fast window
                                                    window
===  =====  =========  =============  ============  =============  =========  =============
0    5      3.83       0.30 / 3.77    2.43          -0.79 / 5.19   1.64       -1.38 / 5.98
1    6      4.44       0.87 / 3.11    2.81          -0.41 / 4.80   1.90       -1.13 / 5.71
2    7      5.04       1.43 / 2.46    3.19          -0.05 / 4.41   2.16       -0.88 / 5.44
3    8      5.66       1.99 / 1.80    3.57          0.32 / 4.02    2.42       -0.63 / 5.17
4    9      6.24       2.54 / 1.17    3.94          0.68 / 3.64    2.67       -0.40 / 4.91
5    10     6.86       3.10 / 0.51    4.32          1.05 / 3.24    2.93       -0.15 / 4.64
6    11     7.46       3.66 / -0.13   4.70          1.42 / 2.86    3.18       0.10 / 4.38
7    12     8.07       4.23 / -0.79   5.08          1.79 / 2.46    3.44       0.35 / 4.11
8    13     8.64       4.76 / -1.41   5.44          2.14 / 2.09    3.69       0.58 / 3.86
9    14     9.26       5.33 / -2.07   5.83          2.51 / 1.70    3.95       0.83 / 3.58
10   15     9.86       5.88 / -2.72   6.20          2.87 / 1.30    4.20       1.08 / 3.32
11   16     10.47      6.45 / -3.38   6.59          3.23 / 0.89    4.46       1.33 / 3.05
12   17     11.06      6.99 / -4.01   6.96          3.57 / 0.50    4.71       1.57 / 2.79
13   18     11.67      7.56 / -4.67   7.34          3.93 / 0.08    4.97       1.82 / 2.52
14   19     12.27      8.12 / -5.31   7.72          4.28 / -0.32   5.23       2.06 / 2.26
15   20     12.88      8.68 / -5.97   8.10          4.64 / -0.73   5.49       2.31 / 1.98
===  =====  =========  =============  ============  =============  =========  =============

In this estimate the best tap of a corner is the one whose smaller write
margin is largest. The base of 5 cells puts the typical corner's centre at tap 8, the
reset value of ``wr_dly_tap``. A step of one cell is 0.6 ns at the slow corner
and 0.26 ns at the fast one, so at least six taps pass at every corner and
the training procedure of the interface chapter can find the middle of
them. The reset tap fails write hold at the slow corner, so a slow part
needs training before its first program.

===========================  ==================  ==================  ==================
corner                       sign-off tap        select              cells in the line
===========================  ==================  ==================  ==================
slow, layouts from 1.3 on    3                   ``0011``            8
slow, layouts of 1.1, 1.2    2                   ``0010``            7
typical                      8 (reset value)     ``1000``            13
fast                         12                  ``1100``            17
===========================  ==================  ==================  ==================

The estimate's best taps are 3 at the slow corner and 14 at the fast one, and
at them every check keeps well over 0.1 ns (estimates from Liberty, below).
The windows of the routed layouts are narrower, so the sign-off taps of the
table above follow the routed layouts instead (extracted margins below):

=======================================  ===================  ===================
check (slack), estimate                  slow, tap 3 (ns)     fast, tap 14 (ns)
=======================================  ===================  ===================
write DQ setup to DQS                    1.99                 2.06
write DQ hold after DQS                  1.80                 2.26
tDQSS, DQS late against CLK              3.09                 1.10
tDQSS, DQS early against CLK             4.38                 7.22
command setup to CLK                     11.45                9.34
command hold after CLK                   2.47                 5.36
read setup at the capture flop           3.83                 0.64
read hold at the capture flop            0.72                 5.18
=======================================  ===================  ===================

The read line (9 x sd3 and 1 x sd2, 5.84 ns slow, 3.70 ns typical and 2.52 ns
fast) keeps about 0.65 ns on its binding side at each corner, so it needs no
tap. CLK is delayed by 8 x sd3 (4.86 ns slow, 3.07 ns typical, 2.09 ns fast).
With CLK undelayed, DQS at the fast tap would arrive too late against CLK
for tDQSS, and a clock line much longer than 8 cells costs the command pins
their hold at the slow corner, because they are launched on the falling
edge.

The strobe gate's enable flop changes on the rising edge of ``clk_nand``. The
line is between 1.6 ns (fast, tap 0) and 12.9 ns (slow, tap 15) long at every
tap and corner, so the enable never changes within the gate's setup and
hold of the delayed clock's rising edge, and the first and last strobe of a
burst follow the same edge at every tap. ``checks/strobe_window.py`` holds the
enable's setup to that edge at tap 0 and its hold after the edge before at
tap 15, and the testbench's program and taps runs fail on a strobe that starts
a cycle late, because the die model then takes the wrong bytes.

Extracted timing of the routed layouts, one corner at a time, narrows the slow
window that the Liberty estimate predicts. The clock pad's falling edge
arrives about 1.2 ns after its rising edge at the slow corner (with the 1 ns
board edge), and the DQS pad's test-mode gate adds 0.7 ns that the estimate
leaves out. ``checks/strobe_window.py`` gives these passing taps and write
margins (setup / hold at the sign-off tap, ns) on the final layouts; the
fast corner passes at taps 8 to 15 on every one of them.

=======================  ===========  ==========  ===========  ==========  ==========  ===========
layout (run)             slow taps    slow tap    slow         fast taps   fast tap    fast
                                      signed      margins                  signed      margins
=======================  ===========  ==========  ===========  ==========  ==========  ===========
1.1 and 1.2 (r16, r18)   1, 2         2           n/a          8 to 15     12          n/a
1.3 (r23), 1.4.1 (r24)   2, 3         3           0.93 / 0.19  8 to 15     12          1.10 / 2.01
1.5.1 (r23)              2 to 4       3           0.82 / 0.75  8 to 15     12          1.04 / 2.20
1.6.1 (r23)              2 to 4       3           0.57 / 0.90  8 to 15     12          0.96 / 2.26
=======================  ===========  ==========  ===========  ==========  ==========  ===========

The margins of 1.1 and 1.2 were not kept with their runs. The slow corner
leaves two or three passing taps, against the six of the estimate, so
training there has little room; 1.4.1 has 1.3's write line and pads, and
its margins are 1.3's.

Per-codeword budget
-------------------

The workload figure allows 1,300 core cycles (11.02 us, 551 NAND cycles) a
codeword. The bus needs 528 NAND cycles (1,246 core cycles) for the data, which
leaves 23 NAND cycles a codeword for everything else.

=============================================  ============  ==================
item                                           NAND cycles   per codeword
=============================================  ============  ==================
data output of a sector                        528           528
gap between sectors of one page                1             1
look-ahead array read on the other die,        48            6.0
once a page
change of die with CHANGE READ COLUMN and      29            3.6
tCCS, once a page
SET FEATURES on a page type change             about 40      0 in the workload
total, eight-sector pages alternating dies                   about 539
=============================================  ============  ==================

The unit testbench measures 534 NAND cycles (1,260 core cycles) a sector over
64 sectors in pages of eight that alternate between the dies, with tR of 50 us
and 16 reads outstanding at the sequencer (counted until their buffer is
filled). With six outstanding the array read is no longer hidden and the
figure rises to 1,516 core cycles. A workload that changes dies at every
sector pays about 30 cycles each time and misses the figure (about 1,317
core cycles).

Unit testbench
--------------

``tests/nand_unit_tb.sv`` runs ``nand_seq`` and ``nand_phy`` against a
behavioural two-die NV-DDR model with 4 ns of board delay out and 1 ns in,
and a port A model with the wrapper's three-cycle read. It checks test-mode
pins, initialization, reads of two pages on both dies with a new offset, two
queued reads of one die on pages p and p + 1 of one block, a
reread at another offset into its own buffer, a program read back, programs
at taps 3 and 14 read back, an erase read back,
a failed program, the 64-sector stream and its rate, a NAND reset and a core
reset in mid-transfer followed by a normal read, a core reset in a program's
data input, and the port A hold. After the cut-off program it checks that the
die got exactly one ``FCh`` and no ``10h``, that the page reads back erased and
the die is still in its timing mode, and that reads at a nonzero offset are
right again (the model clears the offsets on ``FCh``).

The model checks that write DQ is stable for 1 ns around each DQS edge, that
tCCS is kept, that no command reaches a busy die and that ``FCh`` comes only in
NV-DDR. After each SDR data output it checks, on either die, that the chip
drives DQ only after tRHZ (200 ns) from RE_n's rise, or tCHZ (100 ns) from the
outputting die's CE_n rise if that comes first, and lowers WE_n only after
tRHW (200 ns); the SDR run prints the least of each time it saw. It also records how long after the last DQ change each write DQS edge
comes, and after every program the testbench compares the shortest of these
with the line's simulation delay at the current tap. The run prints each step
and ends with ``PASS nand_unit_tb``, or stops with a failure and a nonzero
exit.

==========================  ==================================================================
option                      effect
==========================  ==================================================================
``+sdr``                    run with ``nvddr_enable`` low (the cut-off program ends with ``FFh``)
``+wr_dly_tap=N``           start at tap N instead of 8
``+outstanding=N``          stream with N reads outstanding instead of 16
``+corrupt``                flip one bit in the die's output, which the run must report
``+tapfault``               hold the PHY's tap flops at 8, which the strobe check must report
``+offsetfault``            keep the offsets known after ``FCh``, which the read-back must report
==========================  ==================================================================

``tests/nand_unit_run.sh [RTL_DIR]`` builds it and runs it in NV-DDR and with
``+sdr``; ``make edge-tests`` and ``make dd-tests`` run it on the patched
sources of 1.4.1 and later, where both runs pass (the SDR run sees 220.0 ns to
DQ driven and 280.0 ns to WE_n low), and ``make nand-unit`` runs it on
``rtl/``, where the SDR run fails at 80.0 and 140.0 ns (the miss of 1.1 to
1.6). The NAND unit testbench takes the sequencer's command format of the
first package, so it does not build on the double-density sources; their bus
engine is the same file as 1.4.1's, which ``make dd-tests`` compares. You
build and run it by hand with Verilator, which needs the kit's cell models for
the delay cells, gates and muxes::

    verilator --binary --timing --timescale 1ns/1ps -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-ZERODLY \
        --Mdir build/nand/unit --top-module nand_unit_tb -o nand_unit_tb \
        tests/nand_unit_tb.sv rtl/nand_pkg.sv rtl/nand_seq.sv rtl/nand_bus.sv \
        rtl/nand_porta.sv rtl/nand_phy.sv rtl/dly_line.sv rtl/dly_tap.sv \
        rtl/nand_clk_mux.sv rtl/async_fifo.sv rtl/sync_2ff.sv rtl/clk_gate.sv \
        rtl/clk_test_mux.sv \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
        $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
    build/nand/unit/nand_unit_tb

In simulation each delay line adds a fixed delay, because the kit's cell
models have none: 3.45 ns for the clock line and 4.10 ns for the read line,
between their two corners, and 2.43 ns plus 0.382 ns a tap for the write line,
its typical figures. At tap 8 DQS follows the DQ change by 5.49 ns. A chip
testbench whose die model drives DQ edge aligned with DQS therefore captures
correctly.
