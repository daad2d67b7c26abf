Infrastructure units
====================

The infrastructure units give the core its clocks, resets, register ring, host
bus, memory wrappers and memory BIST. They are written by hand from a small set
of wrappers around kit cells, so that every clock gate, clock mux and
synchronizer in the netlist has a fixed instance name that the constraints and
the crossing check can find. This chapter gives the ports that other units
connect to, the clock and reset scheme, every crossing with its scheme, and the
BIST algorithm.

All resets are active low, asserted asynchronously and released synchronously.
Signals in the tables are on the clock named in the table's heading unless the
clock column says otherwise.

Wrappers
--------

===================  ==============================================================
module               contents
===================  ==============================================================
``sync_2ff``         two flops, reset to ``RESET_VALUE``, ``WIDTH`` independent bits
``reset_sync``       two flops, asserted by ``rst_in_n`` and released on ``clk``,
                     bypassed by ``test_mode`` through a kept ``sg13g2_mux2_1``
                     (``u_bypass``), which synthesis cannot fold into the gates
                     after it
``clk_gate``         one ``sg13g2_slgcp_1`` (``GATE`` = ``enable``, ``SCE`` = ``test_enable``)
``clk_test_mux``     one ``sg13g2_mux2_1`` (``u_mux``), ``test_mode`` selects ``clk_test``
``clk_mux``          glitch-free mux of two running clocks, with a ``clk_test_mux`` after it
``pulse_sync``       toggle crossing for one-cycle events
``async_fifo``       Gray-pointer FIFO, ``WIDTH`` and ``DEPTH`` (a power of two, 4 or more)
===================  ==============================================================

``sync_2ff`` and ``reset_sync`` hold plain flops, so the synthesis script must keep
their registers apart (no merging or retiming) and the placer should keep each
pair close. The bits of a multi-bit ``sync_2ff`` are independent. Use one only
for separate levels, a Gray code, or a quasi-static field whose receiver waits
for two equal samples (see `Crossings`_).

``async_fifo`` ports:

========================  =====  ========  ==============================================
signal                    dir    clock     meaning
========================  =====  ========  ==============================================
``wr_clk``                in               write clock
``wr_rst_n``              in     wr_clk    write side reset
``wr_valid``              in     wr_clk    push ``wr_data``
``wr_ready``              out    wr_clk    not full, and both sides out of reset
``wr_data``               in     wr_clk
``wr_count``              out    wr_clk    words held as the writer sees them, never fewer
                                           than are held
``rd_clk``                in               read clock
``rd_rst_n``              in     rd_clk    read side reset
``rd_valid``              out    rd_clk    not empty, and both sides out of reset
``rd_ready``              in     rd_clk    pop
``rd_data``               out    rd_clk    head word, valid while ``rd_valid``
========================  =====  ========  ==============================================

Both resets must be asserted together, as the partner resets of ``clk_rst_gen``
are. Each side keeps its ready or valid low until it has seen the other side out
of reset through a synchronizer.

``pulse_sync`` ports are ``src_clk``, ``src_rst_n``, ``src_pulse``, ``dst_clk``,
``dst_rst_n`` and ``dst_pulse``. Events on one instance must be at least three
destination cycles plus one source cycle apart. The destination ignores the
source for its first three cycles after reset, so a source that is reset while
the destination is not cannot make a false event, provided that the destination
reset is asserted whenever the source reset is.

Clocks and resets
-----------------

``clk_rst_gen`` (instance ``u_clkrst``) follows the table in the unit interfaces
chapter. Each domain clock passes a ``clk_test_mux`` that selects ``clk_core`` in
test mode. Each reset is the AND of ``rst_n`` and the inverted soft reset bits
that act on it, released through its own ``reset_sync``. The soft reset bits are
gated off by ``test_mode``, so that in test mode every reset is ``rst_n``.

=======================  =====  ========  ==================================================
signal                   dir    clock     meaning
=======================  =====  ========  ==================================================
``clk_core``             in               pad clocks
``clk_nand``             in
``clk_host``             in
``clk_ring``             in
``rst_n``                in     async     chip reset
``test_mode``            in     static
``soft_rst_core``        in     clk_ring  ring field bits, from ``cfg_ring``
``soft_rst_nand``        in     clk_ring
``soft_rst_host``        in     clk_ring
``clk_core_g``           out              core clock (a wire)
``clk_nand_g``           out              ``clk_nand``, or ``clk_core`` in test mode
``clk_host_g``           out              ``clk_host``, or ``clk_core`` in test mode
``clk_ring_g``           out              ``clk_ring``, or ``clk_core`` in test mode
``rst_ring_n``           out    clk_ring  ``rst_n`` only
``rst_core_n``           out    clk_core  ``rst_n`` or core soft reset
``rst_nand_n``           out    clk_nand  ``rst_n`` or NAND soft reset
``rst_host_n``           out    clk_host  ``rst_n`` or host soft reset
``rst_core_x_host_n``    out    clk_core  core ends of host crossings
``rst_host_x_core_n``    out    clk_host  host ends of core crossings
``rst_core_x_nand_n``    out    clk_core  core ends of NAND crossings
``rst_nand_x_core_n``    out    clk_nand  NAND ends of core crossings
``rst_ring_x_core_n``    out    clk_ring  ring ends of core crossings (ring or core reset)
=======================  =====  ========  ==================================================

``rst_ring_x_core_n`` is an addition to the unit interfaces table. Only
``cfg_ring`` uses it.

The clock muxes in ``clk_rst_gen`` are instances ``u_mux_nand``, ``u_mux_host`` and
``u_mux_ring``, each holding ``u_mux`` (a ``sg13g2_mux2_1``). The scan_shift
constraints set ``test_mode`` to 1 and take the generated clocks from pin ``X`` of
these cells. The func and bist constraints set it to 0.

Buffer port A clock
^^^^^^^^^^^^^^^^^^^

Each ``buf_ram`` drives its macro's ``A_CLK`` and ``A_BIST_CLK`` from one
``clk_mux`` (instance ``u_clk_a``), which selects ``clk_nand_g`` when ``bist_mode``
is low and ``clk_core_g`` when it is high. The port A pin flops, the port A
output flops and the port A half of the collar run on the same mux output
(``clk_a``), through a branch that is longer than the macro's, so that the
macro pins clock ahead of their pin flops (see the plan's SRAM clock offset).

The mux has one enable path for each clock: a ``sync_2ff`` of the select and a
``sync_2ff`` of the other side's enable feed an enable flop, which drives the
``GATE`` of a ``clk_gate`` on that clock. The two gated clocks are ORed
(``sg13g2_or2_1``, instance ``u_or``) and passed through a ``clk_test_mux``
(``u_test``) that selects ``clk_core_g`` in test mode. A side turns its clock on
only after it has seen the other side's enable low for two of its own cycles,
and a clock gate stops its clock only at the end of a high phase, so the output
never carries a shortened pulse. A switch takes about three cycles of each
clock, under 100 ns. In the func and bist constraints the two clocks at
``u_or/X`` are physically exclusive. ``mbist_ctrl`` changes ``bist_mode`` only
while port A is held, so no functional path is timed through the switch.

Register ring
-------------

``cfg_ring`` (instance ``u_ring``) holds the 64-bit chain of the interface chapter
on ``clk_ring_g``. Every field that leaves the ring is brought into its
destination domain inside ``cfg_ring``, and every status field enters the ring
domain there, so all its outputs are already in the domain named below.

=======================  =====  ========  ==================================================
signal                   dir    clock     meaning
=======================  =====  ========  ==================================================
``clk_ring_g``           in               ring clock
``rst_ring_n``           in     clk_ring
``rst_ring_x_core_n``    in     clk_ring  ring ends of the core events
``clk_core_g``           in               core clock
``rst_core_n``           in     clk_core
``clk_nand_g``           in               NAND clock
``rst_nand_n``           in     clk_nand
``ring_sdi``             in     clk_ring  from the pad
``ring_upd``             in     clk_ring  from the pad
``ring_sdo``             out    clk_ring  to the pad, a flop
``soft_rst_core``        out    clk_ring  ring bits 0 to 2, to ``clk_rst_gen``
``soft_rst_nand``        out    clk_ring
``soft_rst_host``        out    clk_ring
``bist_request``         out    clk_core  one-cycle pulse: ``bist_start`` went from 0 to 1
``retry_limit[3:0]``     out    clk_core  ring bits 7:4, reset value 4
``nvddr_enable``         out    clk_nand  ring bit 8, reset value 1
``wr_dly_tap[3:0]``      out    clk_nand  ring bits 12:9, reset value 8, to ``nand_phy``
``bist_busy``            in     clk_core  level, from ``mbist_ctrl``
``bist_end``             in     clk_core  one-cycle pulse, from ``mbist_ctrl``
``bist_fail[7:0]``       in     clk_core  held from ``bist_end`` to the next accepted start
``bist_refused``         in     clk_core  one-cycle pulse, from ``mbist_ctrl``
``sweep_done``           in     clk_core  level, from ``thr_track``
``nand_ready``           in     clk_core  level, from ``nand_seq`` (already synchronized)
``reread_event``         in     clk_core  one-cycle pulse for each reread issued
``uncorr_event``         in     clk_core  one-cycle pulse for each sector ended ``UNCORR``
=======================  =====  ========  ==================================================

The ring's status fields live in the ring domain and are reset by ``rst_ring_n``
alone, so they survive a core soft reset as the interface chapter asks.
``reread_count`` and ``uncorr_count`` are counted inside ``cfg_ring`` from the two
event inputs, which must be at least 40 core cycles apart on each input (one
reread or one ``UNCORR`` per decode is far below this). ``bist_done`` is set by
``bist_end``, ``bist_fail`` is taken at ``bist_end``, and ``bist_refused`` is set by
``bist_refused`` and cleared by the next request. ``bist_busy``, ``sweep_done`` and
``nand_ready`` are levels passed through synchronizers, so each must come straight
from a flop.

``retry_limit`` passes four synchronizers, and the core-side register takes a new
value only when two successive samples agree, so it never holds a mix of old
and new bits. After a core reset it returns to the ring's value within four
cycles. ``wr_dly_tap`` crosses into ``clk_nand`` the same way, with its own
register reset by ``rst_nand_n``, and returns to the ring's value within four
NAND cycles after a NAND reset. The PHY takes it into its tap flops only
while the write strobe is idle (see :doc:`nand`).

Host interface
--------------

``host_if`` (instance ``u_host``) has the core-side ports of the unit interfaces
chapter, on ``clk_core_g`` and ``rst_core_x_host_n``, and these others:

=======================  =====  ========  ==================================================
signal                   dir    clock     meaning
=======================  =====  ========  ==================================================
``clk_host_g``           in               host clock
``rst_host_n``           in     clk_host  host domain reset
``rst_host_x_core_n``    in     clk_host  host ends of the core crossings
``clk_core_g``           in               core clock
``rst_core_x_host_n``    in     clk_core  core ends of the host crossings
``host_data_in[15:0]``   in     clk_host  from the pads
``host_data_out[15:0]``  out    clk_host  a flop each
``host_data_oe``         out    clk_host  one flop for the bus
``host_wvalid``          in     clk_host
``host_wready``          out    clk_host  a flop
``host_rvalid``          out    clk_host  a flop
``host_rready``          in     clk_host
=======================  =====  ========  ==================================================

Every output to the pads comes straight from a flop. ``host_wvalid`` and
``host_rready`` decide each edge's transfer, so they reach flop inputs through a
few gates. The 9 ns input delay leaves about 10 ns for this.

Four ``async_fifo`` instances cross between the domains: ``u_cmd_fifo`` (25 bits,
16 deep, host to core), ``u_wr_fifo`` (16 bits, 8 deep, host to core),
``u_rsp_fifo`` (17 bits, ``rsp_status`` and ``rsp_data``, 8 deep, core to host) and
``u_grant_fifo`` (1 bit, 8 deep, core to host, one entry for each ``wr_grant``).
Sixteen commands at most are outstanding, so the command FIFO never fills.

The host side keeps its own count of outstanding commands (0 to 16) and a
record of which of them are reads, in 16 entries with five-bit pointers so
that a full record is told from an empty one. When the host ends of the crossings are reset (a core
soft reset), ``host_wready`` and ``host_rvalid`` fall and stay low until the core
side is back. ``host_if`` then pads the read copy that was moving to 514 words,
sends ``ABORTED`` for it and for every later outstanding command (each read
getting 514 zero words first, so that the host finds every status word where it
expects it), and takes and drops the rest of a program's write words, before
any response of the new core. A rejected program (operation 2 with a bad
field) is passed to the core as operation 0, and its 4,112 write words are taken
and dropped by ``host_if`` without grants.

Memories
--------

``buf_ram``:

=======================  =====  ==========  ==================================================
signal                   dir    clock       meaning
=======================  =====  ==========  ==================================================
``clk_nand_g``           in                 port A functional clock
``clk_core_g``           in                 port B clock, BIST clock
``rst_nand_n``           in     clk_nand    for the clock mux
``rst_core_n``           in     clk_core    for the clock mux and the collar
``bist_mode``            in     clk_core    from ``mbist_ctrl``: port A on ``clk_core_g``,
                                            port B functional enable forced low
``test_mode``            in     static
``a_men``                in     clk_nand    port A, from ``nand_seq``, registered in the wrapper
``a_wen``, ``a_ren``     in     clk_nand
``a_addr[8:0]``          in     clk_nand
``a_din[31:0]``          in     clk_nand
``a_dout[31:0]``         out    clk_nand    port A output flops
``b_men``                in     clk_core    port B, from ``dec_ctrl``, registered in the wrapper
``b_wen``, ``b_ren``     in     clk_core
``b_addr[8:0]``          in     clk_core
``b_din[31:0]``          in     clk_core
``b_dout[31:0]``         out    clk_core    port B output flops
BIST bus                 in     clk_core    from ``mbist_ctrl``, below
``bist_fail``            out    clk_core    the collar's result, both ports
=======================  =====  ==========  ==================================================

``hist_ram`` has one port, all on ``clk_core_g``: ``clk_core_g``, ``rst_core_n``,
``bist_mode``, ``a_men``, ``a_wen``, ``a_ren``, ``a_addr[8:0]``, ``a_din[63:0]``,
``a_bm[63:0]`` (1 writes the bit), ``a_dout[63:0]``, the port A half of the BIST
bus (``bist_en_a``, ``bist_men_a``, ``bist_wen``, ``bist_ren``, ``bist_addr``,
``bist_data``, ``bist_clear``) and ``bist_fail``.

A read request presented at the wrapper's inputs in one cycle has its word in
the output flops three cycles later (input flop, macro, output flop). ``A_DLY``
and ``B_DLY`` are tied high and the buffers' bit masks are tied to all ones.
While ``bist_mode`` is high the wrappers force the functional enable of port B
and of the history port low. Port A is stopped by its own handshake.

Memory BIST
-----------

``mbist_ctrl`` (instance ``u_bist``):

=======================  =====  ========  ==================================================
signal                   dir    clock     meaning
=======================  =====  ========  ==================================================
``clk_core_g``           in
``rst_core_n``           in     clk_core
``clk_nand_g``           in               for the ``a_hold`` synchronizer
``rst_nand_n``           in     clk_nand
``bist_request``         in     clk_core  from ``cfg_ring``
``host_idle``            in     clk_core  from ``host_if``
``dec_idle``             in     clk_core  from ``dec_ctrl``: no command or sector in flight
``nand_idle``            in     clk_core  from ``nand_seq``
``hold_host``            out    clk_core  to ``host_if`` input ``bist_busy``
``bist_busy``            out    clk_core  a run is in progress: to ``cfg_ring`` and ``dec_ctrl``
``bist_mode``            out    clk_core  to every ``buf_ram`` and ``hist_ram``
``a_hold``               out    clk_nand  to ``nand_seq``: stop port A
``a_held``               in     clk_nand  from ``nand_seq``: port A stopped, every ``a_men`` low
``bist_end``             out    clk_core  one-cycle pulse at the end of a run
``bist_fail[7:0]``       out    clk_core  buffers 0 to 3, history banks 0 to 3
``bist_refused``         out    clk_core  one-cycle pulse: a request was refused
``sweep_request``        out    clk_core  one-cycle pulse to ``thr_track``
``sweep_done``           in     clk_core  from ``thr_track``
``collar_fail[7:0]``     in     clk_core  ``bist_fail`` of the eight wrappers, same order
BIST bus                 out    clk_core  to every wrapper
=======================  =====  ========  ==================================================

The BIST bus is broadcast from flops in ``mbist_ctrl`` to all eight wrappers.
The history banks take the port A signals.

==================  ==============================================================
signal              meaning
==================  ==============================================================
``bist_en_a``       drive ``A_BIST_EN`` (buffers and history banks)
``bist_en_b``       drive ``B_BIST_EN`` (buffers)
``bist_men_a``      an operation on port A this cycle
``bist_men_b``      an operation on port B this cycle
``bist_wen``        the operation writes
``bist_ren``        the operation reads, and the collar compares its word
``bist_addr[8:0]``  word address
``bist_data``       the background bit written, or expected by a read
``bist_clear``      clear the collar's fail flags
==================  ==============================================================

Each ``mbist_collar`` registers the bus in flops beside the macro's BIST pins,
carries the read's expected bit along the pipeline, compares the whole word in
the wrapper's output flops with it, and sets a sticky fail flag on a mismatch.
The compare is enabled by the controller's read, registered in a flop of its
own, and not by the enable pin flops, so a stuck enable pin flop leaves the
output stale and fails the run.
The bit masks of the BIST pins are tied to all ones.

The datasheet asks that no operation is enabled in the cycle before and the
cycle after a ``*_BIST_EN`` change. The controller raises and lowers the BIST
enables with every functional and BIST enable low for at least two cycles on
either side, and it switches the port A clock only while both enables are low.
Because ``A_CLK`` and ``A_BIST_CLK`` are one net, the macro's own clock select
cannot shorten a pulse when ``A_BIST_EN`` changes.

A request is handled as follows:

#. ``hold_host`` rises, and 24 cycles later ``host_idle``, ``dec_idle`` and
   ``nand_idle`` are sampled. Unless all three are high, ``bist_refused`` pulses
   and ``hold_host`` falls. The 24 cycles cover a command word that the host
   interface took before it saw ``hold_host``.
#. ``bist_busy`` and ``a_hold`` rise, and the controller waits for ``a_held``.
#. ``bist_mode`` rises. After 24 cycles, when port A runs on ``clk_core_g``, the
   fail flags are cleared and ``A_BIST_EN`` and ``B_BIST_EN`` rise with every enable
   low.
#. March C- runs on every buffer's port A and every history bank at once, then
   on every buffer's port B.
#. The fail flags are taken, the BIST enables fall, and after two cycles
   ``bist_mode`` falls. After 24 more cycles ``a_hold`` falls.
#. ``sweep_request`` pulses and the controller waits for ``sweep_done``, which
   ``thr_track`` must drop within two cycles of the request.
#. ``bist_end`` pulses, ``bist_fail`` holds the result and ``bist_busy`` falls.

``dec_ctrl`` must start no buffer operation while ``bist_busy`` is high, and must
treat every buffer as free when it falls.

In the double-density part (release 1.6) the history banks have 1,024 words
and a bus of their own. ``mbist_ctrl`` drives ``bist_hist_men``,
``bist_hist_wen``, ``bist_hist_ren``, ``bist_hist_addr[9:0]`` and
``bist_hist_data`` to the four ``hist_ram`` wrappers from a second March C-
sequencer, while ``bist_en_a`` and ``bist_clear`` stay shared. In step 4 the
banks march their 1,024 words once while the buffers run port A and then port
B, so both marches take 10,240 cycles and end in the same cycle, which an
assertion in the controller checks. The bank collars take a 10-bit address
(``mbist_collar`` parameter ``ADDR_BITS``).

March C- is, with ``w`` and ``r`` writing and reading the all-zero or all-one word:
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). That is 10
operations on each of 512 words, one operation a cycle, so 5,120 cycles for a
port. The two phases take 10,240 cycles, and with the handshakes a run takes
10,337 cycles from ``bist_request`` to ``sweep_request``. The history sweep of
``thr_track`` adds its own length. With a sweep of 520 cycles (the four banks
swept together) the run ends after 10,859 cycles, against the limit of 20,000.
Solid backgrounds find every stuck-at, transition and address decoder fault,
and the coupling faults between words, but not coupling between bits of one
word.

Crossings
---------

Every crossing of the chip is listed here with the scheme under which the
crossing check takes it. A ``synchroniser``, ``qualified`` or ``reset`` crossing
is checked on the netlist's structure. A ``static`` or ``other`` crossing is
taken on its written reason alone, so the testbenches must show that reason
to hold.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - crossing
     - scheme
     - why it is safe
   * - ``rst_n`` and the soft reset bits into each ``reset_sync`` of
       ``clk_rst_gen``
     - reset
     - asserted asynchronously and released by the ``reset_sync`` of the domain
   * - core reset of the collar's port A half, on ``clk_nand_g`` outside BIST
     - other
     - the controller is reset with it and holds the BIST bus at its reset
       value, so the release cannot change a flop
   * - NAND reset of the port A pin flops, on ``clk_core_g`` during BIST
     - other
     - after ``rst_n`` the mux starts ``clk_a`` only after this release. A NAND
       soft reset during BIST is released with the flops and their inputs at 0,
       because port A is held
   * - NAND reset of the read strobe flops
     - other
     - the read strobe gate is closed from reset until the sequencer opens it
       for a read
   * - ``test_mode``
     - static
     - strapped on the board
   * - ``nand_rb_n`` into ``clk_nand_g``
     - synchroniser
     - ``sync_2ff``
   * - FIFO pointers of ``u_host`` (command, write, response, grant), of
       ``u_seq`` (command, done, grant, reread) and of the PHY read FIFO
     - synchroniser
     - Gray pointers and each end's out-of-reset flag, one bit into each
       ``sync_2ff``
   * - words of the same FIFOs
     - qualified
     - read only under the synchronized write pointer
   * - ``u_host`` ``hold_host`` into ``clk_host`` and ``host_idle`` into
       ``clk_core``
     - synchroniser
     - ``sync_2ff`` of a level from a flop
   * - ``u_host`` core reset seen on ``clk_host``
     - synchroniser
     - ``sync_2ff`` of a flag that ``rst_host_x_core_n`` clears
   * - ``u_seq`` ``nand_idle`` and ``nand_ready`` into ``clk_core``
     - synchroniser
     - two independent levels in one ``sync_2ff``
   * - ``u_ring`` ``bist_start`` into ``clk_core``, and the four core events
       into ``clk_ring``
     - synchroniser
     - ``pulse_sync``, a toggle into a ``sync_2ff``
   * - ``u_ring`` ``retry_limit`` into ``clk_core`` and ``wr_dly_tap`` into
       ``clk_nand``
     - synchroniser
     - a ``sync_2ff`` for each bit, and the register takes a new value only
       when two successive samples agree
   * - ``u_ring`` ``nvddr_enable``
     - synchroniser
     - ``sync_2ff`` into ``clk_nand``
   * - ``u_ring`` ``bist_busy``, ``sweep_done``, ``nand_ready``
     - synchroniser
     - ``sync_2ff`` into ``clk_ring`` of levels from flops
   * - ``u_ring`` ``bist_fail``
     - qualified
     - held in ``clk_core`` from ``bist_end``, taken by the synchronized
       ``bist_end`` pulse
   * - ``u_bist`` ``a_hold``, ``a_held``
     - synchroniser
     - ``sync_2ff`` each way
   * - ``u_buf*/u_clk_a`` select and enables
     - synchroniser
     - ``sync_2ff`` into each clock of the mux
   * - ``u_bist`` BIST bus to the port A half of each collar, and its fail flag
       back
     - qualified
     - the collar's clock runs on ``clk_nand_g`` only while the mux's
       synchronized ``bist_mode`` is low, and the bus changes only in a run.
       The controller takes the fail flag only after the synchronized
       ``a_held``
   * - ``nand_seq`` port A requests to ``buf_ram``, during BIST
     - qualified
     - the pin flops' clock runs on ``clk_core_g`` only after the mux has seen
       its ``clk_nand_g`` side off, and port A is held from before
       ``bist_mode`` rises until 24 cycles after it falls
   * - ``buf_ram`` port A output flops to ``nand_seq``, during BIST
     - qualified
     - the reader loads a word only after its own request, which the
       synchronized ``a_hold`` stops until the mux is back on ``clk_nand_g``
   * - PHY ``nand_io`` into ``sdr_data``
     - other
     - the sequencer uses a sample only 70 ns after RE_n falls, while the die
       holds the byte
   * - PHY ``rd_open_q`` to the read strobe gate
     - other
     - changed only while the die holds DQS low
   * - PHY DQ output back into the read capture flops
     - other
     - the chip drives DQ only while the read strobe gate is closed
   * - PHY ``dqs_oe_q`` to the DQS pad
     - other
     - changes only with DQS low and the read strobe gate closed

The port A crossings rest on the handshake of `Memory BIST`_, which
``infra_bist_tb`` runs.

Verification
------------

The testbenches of these units are ``tests/infra_*_tb.sv``, and
``tests/infra_run.sh`` builds and runs them with the simulator into
``build/infra/``. It runs each bench once as it is, where it must print its pass
line, and once with ``+fault``, where a forced fault (a broken pointer
synchronizer, a lost event, no abort padding, a stuck memory cell) must make it
fail. The SRAMs are the kit's functional models (``FUNCTIONAL`` defined), and
``tests/infra_cells.sv`` models the three kit cells that the wrappers
instantiate.

=====================  ================================================================
bench                  what it checks
=====================  ================================================================
``infra_fifo_tb``      Order and content of about 9,500 words across three pairs of
                       unrelated clocks with random valid and ready, a reset of both
                       sides in mid-traffic, and ready and valid held low until both
                       sides are out of reset.
``infra_ring_tb``      Shift, update and read-back, ``retry_limit`` and
                       ``nvddr_enable`` in their domains, the event counters, the BIST
                       request, refusal and result fields, a core soft reset from the
                       ring that keeps the status, with an event just after it, and
                       the clocks and resets of ``clk_rst_gen`` in test mode.
``infra_host_tb``      26 random commands (reads, programs, erases and rejected
                       commands, with a rejected program's words dropped), the bus
                       turnaround and ``host_data_oe`` at every edge, read throughput
                       (1,493 words in 1,500 host cycles), the limit of 16
                       outstanding commands, a core soft reset with 16 reads
                       outstanding (16 ``ABORTED``), the BIST hold, a core soft
                       reset in mid-read (padding and ``ABORTED``) and in
                       mid-program (words dropped), a host soft reset in mid-read, and a command sent
                       at once after each reset.
``infra_bist_tb``      Four ``buf_ram`` and four ``hist_ram`` with ``mbist_ctrl``.
                       Writes and reads through both buffer ports before and after a
                       run, a refused request, a clean run (``FIGURE bist_cycles``),
                       the datasheet rule at every enable change, the port A clock's
                       shortest pulse, test mode, and with ``+stuck`` a stuck cell and
                       two stuck outputs reported in exactly their macros' fail bits.
=====================  ================================================================

The benches exercise RTL only. Gate-level runs, the crossing check and timing of
the muxed port A clock are left to the chip flow.
