Interface
=========

Oatmeal-BCH is seen at 48 signal pads and 16 supply pads. This chapter gives
what a host, the NAND dies and a test or configuration master see at those
pads, in enough detail to build a testbench from it. Times are at the pads.

Pads
----

====================  =====  =============  ====================================================
port                  dir    clock          function
====================  =====  =============  ====================================================
``clk_core``          in                    core clock, 118 MHz (8.474 ns)
``clk_nand``          in                    NAND clock, 50 MHz
``clk_host``          in                    host bus clock, 50 MHz
``clk_ring``          in                    register ring clock, 10 MHz
``rst_n``             in     async          chip reset, active low
``test_mode``         in     static         test mode (scan)
``scan_en``           in     clk_core       scan shift enable; low whenever ``test_mode`` is low
``host_data[15:0]``   inout  clk_host       host data bus
``host_wvalid``       in     clk_host       host offers a write word
``host_wready``       out    clk_host       chip takes a write word
``host_rvalid``       out    clk_host       chip has a read word
``host_rready``       in     clk_host       host hands the bus to the chip and takes read words
``nand_io[7:0]``      inout  nand_*         NAND DQ
``nand_dqs``          inout  nand_*         NAND DQS
``nand_we_n``         out    clk_nand       SDR WE_n, NV-DDR CLK
``nand_re_n``         out    clk_nand       SDR RE_n, NV-DDR W/R_n
``nand_cle``          out    clk_nand       command latch enable
``nand_ale``          out    clk_nand       address latch enable
``nand_wp_n``         out    clk_nand       write protect, low while in reset
``nand_ce_n[1:0]``    out    clk_nand       chip enable of die 0 and die 1
``nand_rb_n[1:0]``    in     async          ready/busy of die 0 and die 1
``ring_sdi``          in     clk_ring       ring serial data in
``ring_upd``          in     clk_ring       ring update strobe
``ring_sdo``          out    clk_ring       ring serial data out
====================  =====  =============  ====================================================

All inputs are sampled and all outputs launched on rising clock edges, except
``nand_io`` and ``nand_dqs`` in NV-DDR, which use both edges.

Host bus
--------

The bus runs on ``clk_host``. The host owns ``host_data`` while ``host_rready``
is low and the chip owns it while ``host_rready`` is high.

Write words (host to chip) move at each rising edge where ``host_wvalid``,
``host_wready`` and not ``host_rready`` are all true and the chip sampled
``host_rready`` low at the edge before. The host may drop ``host_wvalid`` before
its word is taken; a word that was not taken is simply not transferred.

Read words (chip to host) move at each rising edge where ``host_rvalid`` and
``host_rready`` are high and ``host_rready`` was also high at the edge before.
The chip starts to drive ``host_data`` after the first edge at which it samples
``host_rready`` high, and stops after the first edge at which it samples it low,
so the first edge with ``host_rready`` high never moves a word.

``host_rvalid`` is driven at all times. When it rises the host must stop
offering write words and raise ``host_rready`` within 32 ``clk_host`` cycles, so
that a stalled write never blocks a read. The host may lower ``host_rready``
while ``host_rvalid`` is high, to pause or to write, and must raise it again
within 32 cycles. With no command outstanding, and outside a reset or a BIST
run, ``host_wready`` is high. After the host lowers ``host_rready`` it may
drive ``host_data`` from the second rising edge on.

Commands
^^^^^^^^

A command is two write words. Word 0 carries the operation, die and block;
word 1 carries the page and the sector within the page.

=======  ===========  ==================================================
word     bits         field
=======  ===========  ==================================================
0        15:12        operation: 1 read, 2 program, 3 erase
0        11           die
0        10:0         block
1        15:8         page (0 to 255); page bit 0 gives the page type (0 lower, 1 upper)
1        7:5          sector within the page (0 to 7), read only
1        4:0          zero
=======  ===========  ==================================================

A program writes a whole page: its command is followed by 8 sectors of 514
write words each, sector 0 first. Each sector's words are taken only after
the chip has a codeword buffer for that sector, so ``host_wready`` may stay low
for a long time in a program; the host keeps ``host_rready`` rules meanwhile.

A command with another operation code, a nonzero bit in word 1 bits 4:0, or a
sector field in a program or erase, is rejected. A rejected program's 4,112
write words are still taken, and dropped.

The host may have at most 16 commands outstanding, a command being outstanding
from its word 0 until its status word has moved. The chip holds
``host_wready`` low on a seventeenth command's word 0. Sixteen reads cover two
pages, so the array read of the next page can start while the current page
is still moving, for array times up to about 70 us.

Responses
^^^^^^^^^

Every command gets exactly one response, in command order. A read's response is
514 read words (bytes 0 to 1,027 of the codeword, corrected) followed by one
status word. Every other response is one status word. The host tells a status
word from data only by its position.

=======  ==================================================================
bits     field
=======  ==================================================================
15:13    kind, below
12:9     rereads of this sector before this copy (0 to 15)
8:5      zero
4:0      corrections in this copy (0 to 16, and 0 for a failed decode), or the NAND fail flag
         in bit 0 for program and erase
=======  ==================================================================

Bits 12:0 of ``REJECTED`` and 12:1 of ``DONE`` are 0. In ``ABORTED`` bits 8:0
are 0 and bits 12:9 are free.

=====  =============  ==============================================================
kind   name           meaning for the data before it
=====  =============  ==============================================================
0      ``FINAL``      corrected and final
1      ``KEEP``       corrected with 13 to 16 errors; a reread follows; keep this copy
                      until a later copy of the sector ends as ``FINAL``, ``KEEP`` or ``KEPT``
2      ``RETRY``      decode failed; discard; a reread of the same sector follows
3      ``UNCORR``     decode failed at the retry limit and no copy was kept; data invalid
4      ``KEPT``       decode failed at the retry limit; the last ``KEEP`` copy is valid
5      ``ABORTED``    the command was ended by a core soft reset; data invalid
6      ``DONE``       program or erase ended; bit 0 is the NAND's fail flag
7      ``REJECTED``   the command was not accepted
=====  =============  ==============================================================

A program or erase starts only after every earlier command has sent its
status, and no later command passes it, so a reread of an earlier read never
lands after its block is erased or its page programmed.

A sector's copies arrive back to back: ``KEEP`` and ``RETRY`` responses are
followed at once by the next copy of the same sector.

Read tracking
-------------

Each read is sensed at a read offset for its page type, in signed steps of the
die's read-offset feature. The first sensing of a sector uses the offset stored
in its block's history record, or 0 when the record is not valid. A decode ends
in one of three ways:

* ``failed``: the locator has no valid set of roots.
* *good*: at most 12 corrections. Its sensing offset and reread count are stored
  in the block's history record.
* *heavy*: 13 to 16 corrections. Data are correct but the threshold is drifting.

A failed or heavy decode is reread while the sector's reread count is below the
retry limit (ring field ``retry_limit``, default 4). The next offset is:

* after a heavy decode: the last sensing offset plus the step against its
  dominant direction, -1 when ``errors_10 >= errors_01`` and +1 otherwise;
* after a failed decode: the first sensing offset plus the next entry of the
  walk ``+d, -d, +2d, -2d, ..., +8d, -8d``, where ``d`` is the step that the page
  type's last good or heavy decode took or would have taken (+1 when there is
  none). That direction is kept once for each page type, shared by both dies,
  updated by every decode that did not fail, and cleared by ``rst_n`` and a core
  reset. A walk entry whose offset, after saturation, equals the offset just
  sensed for this sector (the sensing offset of the copy that failed) is
  skipped, and the next entry is taken (from release 1.2, see below). The walk
  position counts the entries taken and skipped; it is four bits wide, so
  after the sixteenth entry the walk starts again at ``+d``;
* in both cases, if the block's history record is valid and holds an offset for
  this page type that differs from the first sensing offset, that stored offset
  is used for the first reread instead, because another sector of the block
  decoded there since this one was first sensed.

Offsets saturate at -32 and +31. A heavy decode at the retry limit ends as
``FINAL``; a failed one as ``KEPT`` when a ``KEEP`` copy was sent, else
``UNCORR``.

Skipped walk entries
^^^^^^^^^^^^^^^^^^^^

The skip rule applies from release 1.2. Release 1.1 and earlier take every
walk entry in turn, so after a heavy decode the first entry can sense the
offset just sensed again.

The skip is decided when the failed decode ends, from the entry at the walk
position and the page type's ``d`` at that moment. Two successive entries
with the same ``d`` always differ, even when saturated, so in release 1.2 at
most one entry is skipped for each failed decode. A walk entry mostly equals the offset just
sensed after a heavy step, at a first sensing on a saturation edge, and after
a first reread taken from the history record. Examples with ``d = -1``:

* a heavy decode at 0 steps to -1, and the copy at -1 fails: the first entry
  (-1) is skipped and the walk senses +1, then -2, +2, ... (release 1.1
  sensed -1 twice);
* the first sensing at 0 fails: the first entry (-1) differs from 0 and is
  sensed; the rule never skips an entry that senses a new offset.

A skip senses nothing, so it costs no reread: the reread count in the status
word and the retry limit count sensings only, and a sector gets as many
sensings as in release 1.1 for the same retry limit, each at a walk entry one
further on where an entry was skipped. From release 1.4 a heavy copy at an
edge can end a sector earlier (see below). With skips the walk position can pass
the sixteenth entry within the largest retry limit, and it then starts again
at ``+d``.

The first reread of a sector can take the history record's offset instead of
the walk entry (see above). The skip is decided before the record is read, so
the entry that the stored offset replaces, and the one skipped before it,
count as used all the same, as in release 1.1, where the replaced entry
counts.

In releases 1.2 and 1.3 the entries beyond -32 or +31 all become the edge
offset, and the rule compares each entry with the offset just sensed only. For
a first sensing at +31 with ``d = +1`` the sector is then sensed at +31, 30,
+31, 29, +31, ... (every other reread repeats the edge). A heavy decode at an
edge whose step points outward saturates to the same offset, the die's page
register returns the same heavy copy, and the sector is reread there until the
retry limit and ends ``FINAL``.

Saturation edges
^^^^^^^^^^^^^^^^

From release 1.4 two more rules apply at the edges. Both are decided when the
decode ends, from the sector's tag and the page type's ``d``, like the skip.

A walk entry is also skipped when its offset lies beyond -32 or +31 before
saturation. Entries on one side grow by one step, so the first entry that
reaches an edge lands on it exactly and is sensed, and every later entry on
that side is skipped. When the entry is skipped because it equals the offset
just sensed and the next entry lies beyond an edge, the sector is reread one
step further from that edge than the offset just sensed instead: the offset
just sensed minus 1 for +31, plus 1 for -32. In every case the walk position
moves on by two after a skip, so at most two entries are passed for each
failed decode. These rules apply to failed decodes only, and like the skip
they use the ``d`` of the moment, before the failed decode (which never
changes ``d``).

A heavy decode whose step points outward from the edge that it already sits
on (a step of +1 at +31, or -1 at -32) ends without a reread. Its copy is sent
as ``FINAL`` with its corrections (13 to 16), and the reread count in the
status word is that of the copy, not incremented. As for any heavy decode, the
history record is not written. An earlier ``KEEP`` copy of the sector is
replaced by this one.

The table gives the offsets at which one sector is sensed in release 1.2 and
from release 1.4, with the retry limit at 4 unless stated, for a direction
``d`` known before the first sensing. F is a failed decode, H- and H+ heavy
decodes that step down and up, G a good decode.

=======  ======  ==========================  =======================  =======================
first    ``d``   decodes                     release 1.2              release 1.4
=======  ======  ==========================  =======================  =======================
+31      +1      F F F F F                   +31 30 +31 29 +31        +31 30 29 28 27
+31      -1      F F F F F                   +31 30 +31 29 +31        +31 30 29 28 27
-32      +1      F F F F F                   -32 -31 -32 -30 -32      -32 -31 -30 -29 -28
-32      -1      F F F F F                   -32 -31 -32 -30 -32      -32 -31 -30 -29 -28
30       +1      F F F F F                   30 +31 29 +31 28         30 +31 29 28 27
30       -1      F F F F F                   30 29 +31 28 +31         30 29 +31 28 27
+31      either  H- F G                      +31 30 +31               +31 30 29
-32      either  H+ F G                      -32 -31 -32              -32 -31 -30
30       +1      F F H- F G                  30 +31 29 28 +31         30 +31 29 28 27
+31      either  H+ on every copy            +31 +31 +31 +31 +31      +31 (``FINAL``)
30       +1      H+ H+                       30 +31 +31 ...           30 +31 (``FINAL``)
=======  ======  ==========================  =======================  =======================

In the row ``+31, H- F G``, the heavy decode at +31 steps down to 30 and sets
``d = -1``. The first entry (30) equals the offset just sensed and the second
(+32) lies beyond the edge, so the sector steps away from the edge to 29. In
the row ``30, H+ H+`` the copy at +31 is sent as ``FINAL`` with reread count 1,
after the ``KEEP`` copy at 30.

The history record's offset still replaces the walk entry of the first
reread, and the entries skipped before it count as used. With a first sensing
at +31, ``d = +1`` and a record of +5, release 1.4 senses +31, 5, 29, 28, 27:
+32 is skipped, 30 is replaced by the record, +33 is skipped. Where the
replaced entry is the one that lands on the edge, the edge is not sensed at
all: first sensing at 30, ``d = +1`` and a record of +10 give 30, 10, 29, 28,
27 (release 1.2 sensed 30, 10, 29, +31, 28). A heavy decode at the edge that
steps outward ends without a reread even where the record would have given the
first reread another offset.

The walk position still wraps after the sixteenth entry, and with two entries
used for each failed decode it wraps sooner. From +31 with ``d = +1`` and
every decode failed, retry limit 15, the sector is sensed at +31, 30, 29,
..., 24, 23, then the position wraps and the walk senses 30, 29, ... again.
A wrap can also sense an edge offset again: from 30 with ``d = +1`` and every
decode failed, the tenth reread senses +31 a second time, so the edge repeat
remains for retry limits of 10 and more.

The entry that follows an entry skipped beyond an edge is taken even when it
equals the offset just sensed. This happens where a heavy decode stepped the
sector onto it: first sensing at +31 with ``d = -1``, a failure, a heavy
decode at 30 that steps down and another failure give +31, 30, 29, 29
(release 1.2 sensed +31, 30, 29, +31). The repeat is not at an edge, and
release 1.4 has no more sensings than release 1.2 for the same decodes.

The rules know only the tag and ``d``, not every offset that the sector has
sensed. An edge offset that a heavy step reached is sensed again by the walk
entry that lands on it: first sensing at 28, ``d = +1``, retry limit 8, three
heavy decodes that step up and then failures give 28, 29, 30, +31, 29, 27, 30,
26, +31.

History records
^^^^^^^^^^^^^^^

A record is 32 bits, one for each block of each die (4,096 in all), index
``{die, block[10:0]}``.

=======  ===================================================
bits     field
=======  ===================================================
5:0      read offset of lower pages, signed
11:6     read offset of upper pages, signed
12       lower offset valid
13       upper offset valid
17:14    rereads used by the decode that stored it
31:18    zero
=======  ===================================================

After ``rst_n``, a core soft reset and every BIST run, all records are swept to
zero (no offset valid). Reads that arrive during the sweep wait for it.

NAND side
---------

Each die has 2,048 blocks of 256 pages. A page holds 8 codewords (8,448 bytes,
columns 0 to 8,447), sector ``k`` at columns ``1056k`` to ``1056k+1055``. Row
addresses are ``{block[10:0], page[7:0]}`` in three address cycles after two
column cycles. Die 0 is on ``nand_ce_n[0]`` and ``nand_rb_n[0]``, die 1 on
``nand_ce_n[1]`` and ``nand_rb_n[1]``.

The sequencer uses these ONFI operations:

=================  ===========================================  =====================================
operation          sequence                                     use
=================  ===========================================  =====================================
RESET              ``FFh``, wait ready                          after reset, each die
SET FEATURES       ``EFh``, feature address, 4 parameter bytes  ``01h``: timing mode (NV-DDR); ``89h``
                                                                lower and ``8Ah`` upper read offset
READ               ``00h``, 5 address cycles, ``30h``           array read of a page
CHANGE READ COL.   ``05h``, 2 column cycles, ``E0h``            data output of one sector
PROGRAM            ``80h``, 5 address cycles, data, ``10h``     whole page
ERASE              ``60h``, 3 row cycles, ``D0h``               block
READ STATUS        ``70h``, 1 status byte                       after program and erase (bit 0 fail)
SYNCHRONOUS RESET  ``FCh``, wait ready                          ends a program cut off by a core reset
=================  ===========================================  =====================================

After ``rst_n`` the sequencer runs in SDR timing mode 0, resets both dies,
switches them to NV-DDR by SET FEATURES ``01h`` with parameter ``14h`` (NV-DDR,
timing mode 4), and then runs NV-DDR at 50 MHz. ``nand_wp_n`` is low until
then. The read offset of the first parameter byte is two's complement. A die is
given SET FEATURES for a page type's offset only when its current setting
differs from the offset that the next read needs.

In NV-DDR the chip forwards CLK on ``nand_we_n`` and W/R_n on ``nand_re_n``.
Commands and addresses are launched so that CLE, ALE and DQ are valid 2.0 ns
either side of CLK's rising edge. Write data are launched on both edges of DQS,
valid 2.0 ns either side of each DQS edge. Read data from the die are edge
aligned to DQS within 1.0 ns and are captured on a delayed DQS. The die may
drive DQS and DQ up to 18 ns after W/R_n falls (tDQSD), and its read DQS may
follow each CLK edge by 0 to 25 ns (tDQSCK).

The bus timing figures that a die must accept (tADL, tWHR, tCCS, tWB and the
NV-DDR preambles) are in :doc:`nand`.

A core soft reset during a program's data input ends the program with a
SYNCHRONOUS RESET (``FCh``) of that die instead of a confirmation, so the page
stays erased and the die stays in NV-DDR.

The two dies share the bus. The sequencer serves rereads first, then the
command queue in order. It may start the array read of a later read on the
other die while it moves data of the current one, but never passes a program
or erase. Data output of a read starts only when the read has a buffer.

Register ring
-------------

The ring is a 64-bit shift register on ``clk_ring``. At each rising edge with
``ring_upd`` low it shifts right by one: ``ring_sdi`` enters bit 63 and bit 0
leaves on ``ring_sdo``, which is registered. At a rising edge with ``ring_upd``
high it does not shift: the writable fields are loaded from the chain, and the
whole chain is loaded with the current values (writable fields read back) for
the next shift. ``ring_sdo`` takes bit 0 at each shift edge, so a master that
samples at rising edges reads bits 0 to 63 of the loaded chain at the 2nd to
65th rising edge after the update edge, the last at the next update edge. A
master therefore shifts 64 bits in, pulses ``ring_upd`` for one cycle, and
reads the result of that update while shifting the next 64 bits.

=======  ===================  ======  =======  ==================================================
bits     field                access  reset    meaning
=======  ===================  ======  =======  ==================================================
0        ``soft_rst_core``    rw      0        1 holds the core domain in reset
1        ``soft_rst_nand``    rw      0        1 holds the NAND domain in reset
2        ``soft_rst_host``    rw      0        1 holds the host domain in reset
3        ``bist_start``       rw      0        a change from 0 to 1 requests a BIST run
7:4      ``retry_limit``      rw      4        rereads allowed per sector (0 to 15)
8        ``nvddr_enable``     rw      1        switch the dies to NV-DDR after reset
12:9     ``wr_dly_tap``       rw      8        write strobe delay line tap, see below
15:13    reserved             rw      0
16       ``bist_busy``        ro               BIST is running
17       ``bist_done``        ro               a BIST run ended since ``rst_n``
18       ``bist_refused``     ro               the last request was refused (not idle)
26:19    ``bist_fail[7:0]``   ro               1 for each macro that failed the last run:
                                               bits 0 to 3 buffers 0 to 3, 4 to 7 history banks 0 to 3
27       ``sweep_done``       ro               the history sweep has ended
28       ``nand_ready``       ro               the dies are reset and in their final timing mode
31:29    reserved             ro      0
47:32    ``reread_count``     ro      0        rereads issued since reset, saturating
63:48    ``uncorr_count``     ro      0        sectors ended ``UNCORR`` since reset, saturating
=======  ===================  ======  =======  ==================================================

Counters and status clear with ``rst_n`` only.

``wr_dly_tap`` selects how many delay cells the write DQS passes after the DQ
launch, because the window that one fixed length leaves across corners is too
narrow. Change it only while no program runs. `Write tap training`_ sets it,
and the tap for each timing corner and the derivation are in :doc:`nand`.

Write tap training
------------------

The write line is more than twice as slow at the slow corner as at the fast
one, so no single tap puts DQS inside the write data window at every corner. On
the routed layouts the write setup and hold pass only at two or three taps at
the slow corner (1.08 V, 125 C): taps 1 and 2 on the layouts of 1.1 and 1.2,
taps 2 and 3 on those of 1.3 and 1.4.1, and taps 2 to 4 on those of 1.5.1 and
1.6.1 (run r23). At the fast corner (1.32 V, -40 C) they pass at taps 8 to 15
on every layout, and the reset tap 8 misses write hold at the slow corner by
2.2 to 3.0 ns on the layouts of r23. Sign-off times each corner at the tap that training picks, so the chip
meets its write timing only after the tap has been trained on the part where it
runs. You must train it after every ``rst_n`` and before the first program, and
again when the die temperature or the core supply has moved far since the last
training, because the windows of the two corners do not overlap. The read
strobe has a fixed line and needs no training.

Training needs the dies ready (``nand_ready``), no other command outstanding, and
one block on each die that the host keeps for training and that is erased before
it starts. Each ring write below loads bits 15:0 as a whole, so it carries the
operating value of every other writable field: the soft resets and
``bist_start`` 0, ``nvddr_enable`` 1 and the reserved bits 0.

=====  ========================================================  ==========================
step   action                                                    ring bits 15:0 (hex)
=====  ========================================================  ==========================
1      shift and update until bit 28 (``nand_ready``) reads 1    unchanged
2      set ``retry_limit`` 0 and ``wr_dly_tap`` to tap n         ``0100 + 200 x n``
3      program page n of each die's training block               unchanged
4      read the 8 sectors of each page back and compare them     unchanged
5      repeat steps 2 to 4 for n = 1 to 15                       as in step 2
6      set the chosen tap t and the operating ``retry_limit``    ``0140 + 200 x t`` for the
                                                                 default limit of 4
7      erase the training block of each die                      unchanged
=====  ========================================================  ==========================

The pattern makes every DQ line toggle at every strobe edge, for example host
words ``00FFh`` in even sectors and ``FF00h`` in odd ones, so that a byte taken
on the wrong edge shows as an error. Pages are programmed in order, as the
dies require. Send each program only after its ring update has ended and the
previous command's status has arrived, so the tap changes while no program
runs.

Tap n passes on a die when its program ends ``DONE`` with bit 0 (the NAND fail
flag) clear, and each of the 8 reads ends ``FINAL`` with 0 corrections and
returns exactly the words that were written. With ``retry_limit`` 0 no sector is
reread, so a marginal tap shows as corrections or as ``UNCORR`` at once. A tap
passes training when it passes on both dies. The passing taps must be
contiguous. The chosen tap is the middle one, and the higher of the two
middle taps when their number is even: tap 3 at the slow corner on the layouts
from 1.3 on (tap 2 on those of 1.1 and 1.2) and tap 12 at the fast corner, the
taps at which sign-off times them. If no tap passes, or the passing
taps have a gap, training has failed: leave ``wr_dly_tap`` as it is and do not
program.

Resets
------

``rst_n`` resets every domain; each domain leaves reset through its own
synchronizer, so the first edge at which a domain acts is two to three of its
clock cycles after ``rst_n`` rises. The three soft resets act on one domain
each, as long as their bit is 1.

================  ===================================================================
reset             effect
================  ===================================================================
core              Every sector in flight ends with an ``ABORTED`` response. After the
                  core reset ends and before any new response, the host interface pads
                  the moving read to 514 words, then sends ``ABORTED`` for every
                  outstanding command, each outstanding read as 514 zero words followed
                  by ``ABORTED``. A program's remaining write words are taken and dropped. The NAND side
                  finishes its current NAND operation, drops its queues and leaves
                  port A idle; buffers are free again only after that. The history
                  records are swept again. A BIST run is abandoned: ``bist_busy``
                  falls, and ``bist_done`` and ``bist_fail`` keep their values.
NAND              The sequencer stops at once, with the dies' CE_n high and ``nand_wp_n``
                  low, and starts again from RESET of both dies when released. Reads
                  whose data are already in a buffer complete normally; the others end
                  as 514 zero words and ``ABORTED``, and the rest of an aborted program's
                  write words are taken and dropped. A BIST run continues to its end.
host              The host bus logic and the host ends of its FIFOs reset; the chip
                  drives nothing, ``host_wready`` and ``host_rvalid`` are low. The core
                  ends every outstanding command ``ABORTED`` and drops the responses;
                  the host sees no response to a command made before the reset. A
                  program already handed to the NAND side is finished with zero words
                  in place of the missing host words. A BIST run continues to its end.
================  ===================================================================

While a domain is in reset its ports accept nothing: ``host_wready`` and
``host_rvalid`` stay low in a host or core reset, the NAND pins stay idle in a
NAND reset, and the far end of each crossing into the domain holds its ready
low until both ends are out of reset. The first access after a reset ends is
served normally.

Memory BIST
-----------

A change of ``bist_start`` from 0 to 1 requests a run. The request is judged
when it reaches the core, within four ``clk_ring`` cycles of the update. It is
accepted only when no command is outstanding and the sequencer is idle at that
moment; otherwise ``bist_refused`` is set and nothing else changes. A command
that the host sends between the update and that moment therefore makes the
start refused. A request while ``bist_busy`` is 1 is ignored and clears
``bist_refused``. While it runs (``bist_busy``), the host interface
holds ``host_wready`` low. A run tests all eight macros in parallel with March
C-: each buffer on port A and then port B, each history bank on its one port,
all at the core clock. It ends with the history sweep, sets ``bist_done`` and
``bist_fail``, and leaves every buffer free. It takes under 20,000 core cycles.

Test mode
---------

With ``test_mode`` high, every clock domain runs from ``clk_core``, every reset
comes straight from ``rst_n``, clock gates are on, and four scan chains run from
``host_data[3:0]`` (in) to ``host_data[7:4]`` (out), shifting while ``scan_en`` is
high. ``test_mode`` alone sets the pads: ``host_data[3:0]`` are inputs,
``host_data[7:4]`` outputs, ``host_data[15:8]``, ``host_wready``,
``host_rvalid`` and ``ring_sdo`` are low, ``nand_ce_n[1:0]`` high,
``nand_wp_n`` low, ``nand_we_n`` high and ``nand_re_n`` high, and ``nand_io``
and ``nand_dqs`` are not driven.

Leaving test mode
^^^^^^^^^^^^^^^^^

You leave test mode in four steps, with ``clk_core`` running:

1. Pull ``scan_en`` low.
2. Pull ``rst_n`` low while ``test_mode`` is still high, and hold it low for at
   least 8 ``clk_core`` cycles.
3. Pull ``test_mode`` low, with ``rst_n`` still low.
4. Hold ``rst_n`` low for at least 8 more ``clk_core`` cycles, then release it.

In test mode every reset comes from ``rst_n`` through a bypass beside its
synchronizer, and the synchronizers' own flops are on the scan chains. Step 2
clears every register, the synchronizers included, through that bypass. Only
then may ``test_mode`` fall and hand the resets back to the synchronizers,
which then hold every domain in reset until ``rst_n`` rises. If ``test_mode``
falls first or together with ``rst_n``, a synchronizer can pass its scanned 1
for a moment, and registers behind it (such as the DQS output enable) act on
their scanned contents before the reset reaches them. ``scan_en`` reaches
every scan flop without ``test_mode``, so a flop shifts its scan input at
every clock while it is high, the NAND PHY's registers included. With the
sequence kept, no NAND pin moves from the value it holds in reset until the
sequencer drives its first RESET command (``CE_n``, ``CLE``, ``WE_n`` and
``DQ`` then move for that command), and the chip starts as after any
``rst_n``.

Double-density part
-------------------

The double-density part (configuration ``oatmeal-dd``) carries two MLC dies of
the same family with twice the blocks. Pads, clocks, timing mode, loads and
every other rule of this chapter are the first part's. Only the block field,
the row address, the history records and the BIST run differ.

Each die has 4,096 blocks of 256 pages. A command's block is 12 bits wide, and
its bit 11 moves to word 1:

=======  ===========  ==================================================
word     bits         field
=======  ===========  ==================================================
0        15:12        operation: 1 read, 2 program, 3 erase
0        11           die
0        10:0         block[10:0]
1        15:8         page (0 to 255)
1        7:5          sector within the page (0 to 7), read only
1        4            block[11]
1        3:0          zero
=======  ===========  ==================================================

A nonzero bit in word 1 bits 3:0 rejects the command. Note that the first
part rejects a command with word 1 bit 4 set, while this part reads it as
block bit 11.

Row addresses are ``{block[11:0], page[7:0]}`` in the same three address
cycles, for every operation on both dies (read, program, erase and the
training block).

There is a history record for each block of each die, 8,192 in all. Records
keep the first part's 32-bit fields. The record index is ``{die, block[11:0]}``,
and two records share a 64-bit word:

=============  ======================
index bits     selects
=============  ======================
12:11          bank (0 to 3)
10:1           word in the bank (0 to 1,023)
0              half (0 lower, 1 upper)
=============  ======================

After ``rst_n``, a core soft reset and every BIST run, the sweep clears all
1,024 words of each bank, and reads that arrive during the sweep wait for it.
The retry path keeps its seven core cycles from a codeword's final error
counts to its retry offset queued for the sequencer, the history read and the
bank select included.

A BIST run tests all eight macros with March C- at the core clock, all in
parallel: each bank over its 1,024 words, while each buffer runs port A and
then port B over its 512 words. The banks and the buffers end their marches
in the same cycle. With the history sweep of 1,024 words a run takes about
11,400 core cycles, under 20,000, and reports each
macro in ``bist_fail`` as in the first part.
