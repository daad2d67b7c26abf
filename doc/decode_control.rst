Decode control
==============

Two units on ``clk_core`` run every sector through the decoder. ``dec_ctrl``
keeps the commands in host order, owns the four codeword buffers, switches
their port B between the syndrome unit, Chien search and the encoder, and
builds the response words. ``thr_track`` owns the history banks. It looks up
the first read offset of each read, decides what follows each decode, queues
rereads for the sequencer and writes the history records back. Both reset with
``rst_core_n``.

Sector flow
-----------

A command from ``host_if`` takes one of sixteen entries, in host order, so
every command that the host may have outstanding has its own entry. The
entries hold the operation, the address and, for a read, the first sensing
offset. Five pointers of five bits walk the entries in order: the forward
pointer (next command for the sequencer), the grant pointer (next command that
needs a buffer), the syndrome pointer (next read for the syndrome unit), the
head (oldest command, whose response is next) and the tail. A buffer's tag
names its entry in four bits.

Reads go to the sequencer as soon as their seed returns, whether or not a
buffer is free, and a buffer is granted only for the data output, in command
order. At most four reads hold buffers, so the other twelve of sixteen
outstanding reads wait in the sequencer's queue, where its look-ahead sees the
next page on the other die and starts its array read while the current page
moves. A table smaller than the host's limit would hold the later commands
back in ``host_if``, and the look-ahead would see the next page only when a
buffer frees, late in the current page, so the bus would stand idle for most
of an array read at every page change.

A read passes these steps:

#. At the forward pointer, ``dec_ctrl`` asks ``thr_track`` for the seed. The
   offset comes back six cycles after the request leaves for the banks, which
   is at once unless a sweep or a decision holds the bank port. The read then
   goes to the sequencer on ``cmd_valid/ready`` with that offset, without a
   buffer.
#. At the grant pointer, the lowest free buffer is bound to the read and passed
   on ``grant_valid/ready``. The buffer carries a tag with the entry, the current
   sensing offset, the reread count, the walk position and whether a ``KEEP``
   copy was sent. The first offset stays in the entry.
#. The sequencer fills the buffer through port A and reports it (done kind 0).
#. At the syndrome pointer, the syndrome unit starts on the read once its
   buffer is filled. Reads pass the syndrome unit strictly in command order.
#. BM takes the syndromes as soon as it and its own result register are free.
#. Chien starts only on the head command, so its 514 words go straight to
   ``rsp_valid/ready``. The tag goes to ``thr_track`` at the same time.
#. The tracker decides in the cycle of Chien's ``done``. ``dec_ctrl`` sends the
   status word after the 514th word and frees the buffer, or keeps it for a
   reread.

A program or erase goes to the sequencer only when it is the head, that is
when every earlier command has sent its status. A program then takes its eight
sectors in order. For each one a free buffer is bound, ``wr_grant`` lets
``host_if`` pass 514 words, the encoder writes the buffer through port B, and
the buffer is granted to the sequencer. The sequencer frees it with done
kind 1 and ends the program or erase with done kind 2, whose fail bit goes into
the ``DONE`` status. Reads behind a program go to the sequencer at once, but
their grants come only after the program's eight.

Buffer states
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - state
     - owner
     - left when
   * - ``FREE``
     - nobody
     - bound to a read or a program sector
   * - ``FILL``
     - sequencer, port A, once the grant or the reread is queued
     - done kind 0
   * - ``FILLED``
     - ``dec_ctrl``
     - the syndrome unit starts
   * - ``SYN``
     - syndrome unit, port B
     - its ``done``, or a discard
   * - ``SYN_HELD``
     - syndrome result register
     - BM starts, or a discard
   * - ``BM``
     - BM
     - its ``done``, or a discard
   * - ``BM_HELD``
     - BM result register
     - Chien starts, or a discard
   * - ``CHIEN``
     - Chien search, port B
     - the tracker's decision, to ``FREE`` or ``FILL``
   * - ``ENCODE``
     - encoder, port B
     - the encoder's ``done``
   * - ``SEND``
     - sequencer, port A
     - done kind 1
   * - ``RECLAIM``
     - unknown after a reset
     - ``nand_idle`` seen high

Every buffer starts in ``RECLAIM`` after ``rst_core_n``. While any buffer is
in ``RECLAIM``, ``dec_ctrl`` forwards no command and binds no buffer. A done
report for a buffer in another state than the table expects is ignored.

Port B switch
^^^^^^^^^^^^^

Each buffer's port B is connected to the unit that owns it (``SYN``,
``CHIEN`` or ``ENCODE``) and is idle otherwise. The switch has no register of
its own. The pin flops inside ``buf_ram`` are the switch register, so a read
returns exactly three cycles after the unit's request, and ``dec_ctrl`` makes
``rd_valid`` from the request delayed three cycles. The delay line is cleared
when the unit starts or is aborted, so that no word of an aborted pass reaches
the next one. ``mbist_ctrl`` reaches the buffers through the collars, not the
switch, and ``buf_ram`` forces the functional port B enable low while
``bist_mode`` is high.

Responses
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - command
     - response
   * - read
     - for each copy, 514 words from Chien, then ``FINAL``, ``KEEP``,
       ``RETRY``, ``UNCORR`` or ``KEPT``
   * - read ended early
     - 514 zero words, then ``ABORTED``
   * - program, erase
     - ``DONE``, NAND fail flag in bit 0
   * - program, erase ended early
     - ``ABORTED``
   * - rejected (operation 0)
     - ``REJECTED``

The reread field of a status word gives the rereads that preceded the copy
before it. The correction field gives ``errors_10 + errors_01 +
errors_parity`` when Chien did not fail, else 0.

Rereads and the discard rule
----------------------------

A read that needs a reread keeps its buffer, which goes back to ``FILL``, and
``thr_track`` writes the reread into the reread FIFO with that buffer. The
sequencer serves rereads before its command queue, so a reread never waits for
a grant. In the same cycle ``dec_ctrl`` discards the syndrome and BM results of
every younger sector. Their buffers go back to ``FILLED``, a running syndrome
unit or BM gets ``abort``, both result registers are emptied, and the syndrome
pointer returns to the head. The younger sectors then pass the syndrome unit
again after the reread, in order. Chien never holds a younger sector, because
it only serves the head.

Only the head can reread, and it delivers no other sector until its last copy,
so at most one reread is outstanding. The reread FIFO therefore always has room
when the tracker writes it.

Tracker
-------

Decision
^^^^^^^^

The tracker decides in the cycle of Chien's ``done`` from the counts, the tag
and ``retry_limit``. ``total`` is ``errors_10 + errors_01 + errors_parity``.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - decode
     - reread count
     - status
     - next offset
   * - good: not failed, total at most 12
     - any
     - ``FINAL``
     - none, the record is written
   * - heavy: not failed, total 13 or more
     - below the limit
     - ``KEEP``
     - current offset plus the step
   * - heavy
     - at the limit
     - ``FINAL``
     - none
   * - failed
     - below the limit
     - ``RETRY``
     - first offset plus the walk entry, or the next entry where that one
       equals the current offset (release 1.2)
   * - failed
     - at the limit
     - ``KEPT`` if a ``KEEP`` copy was sent, else ``UNCORR``
     - none

The step is -1 when ``errors_10 >= errors_01`` and +1 otherwise. Every decode
that did not fail stores that step for its page type (lower or upper, for both
dies) in a two-entry direction table, which starts empty after reset. Walk
entry ``k`` (the tag's four-bit walk position) is ``+d, -d, +2d, -2d, ...`` for
``k = 0, 1, 2, 3, ...``, where ``d`` is the page type's stored step, or +1 when
there is none. Offsets saturate at -32 and +31. From release 1.2 the tracker
also forms entry ``k + 1`` in the same cycle and compares entry ``k``, after
saturation, with the tag's current sensing offset: when they are equal, entry
``k`` is skipped, the reread takes entry ``k + 1`` and the walk position moves
on by two, else by one (release 1.1 always takes entry ``k`` and moves on by
one). Both entries and the compare are formed from the tag and the direction
table alone, not from the final counts, so the skip puts no logic after the
counts on the 7-cycle path. For the first reread of a
sector only, the record's offset for the page type replaces the computed one
when it is valid and differs from the first sensing offset.

A good decode writes its current sensing offset, the valid bit of its page
type and its reread count into the record. The write uses the bank's bit mask,
so it needs no read and leaves the other page type and the other record of
the word as they are. A seed returns the stored offset of the page type when
its valid bit is set, else 0.

History bank port
^^^^^^^^^^^^^^^^^

The four banks share one request register in ``thr_track``. The word address,
data and mask go to all four, and ``hist_men`` selects one bank, or all four in
the sweep. Record ``{die, block}`` is in bank ``index[11:10]``, word
``index[9:1]``, half ``index[0]``. One request leaves per cycle, in this order:

#. the decision's access, a retry read or a write-back (at most one for each
   decode, and never made to wait)
#. one sweep write of zeros to a word of all four banks, full mask
#. the pending seed read, only when no sweep is running

Every access passes the same pipeline, so a read returns the last write sent
before it. The sweep runs for 512 cycles after ``rst_core_n`` and after each
``sweep_request``. ``sweep_done`` is low from the cycle after the request to
the last sweep write.

Retry path
^^^^^^^^^^

The path from the final counts to the reread in the FIFO is 7 cycles, edge to
edge. The offset arithmetic runs beside the decision, so the stage after the
bank only chooses between two offsets.

====  =====================================================  ===============
edge  registered                                             in
====  =====================================================  ===============
0     Chien's ``done``, counts and ``failed``                ``bch_chien``
1     decision, next offset, direction table, bank request   ``thr_track``
2     bank pin flops, after the transport to the bank        ``hist_ram``
3     macro read                                             ``hist_ram``
4     bank output flops                                      ``hist_ram``
5     record, after the transport back and the bank and      ``thr_track``
      half select
6     stored or computed offset, ``reread_valid``            ``thr_track``
7     reread written into the reread FIFO                    ``nand_seq``
====  =====================================================  ===============

An assertion in ``thr_track`` fails when a reread is not written by edge 7
while the NAND side is up. The testbench measures the path and checks it.

Channel between dec_ctrl and thr_track
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - signal
     - direction
     - meaning
   * - ``seed_valid/ready``
     - to track
     - seed request, valid/ready
   * - ``seed_index[11:0]``
     - to track
     - ``{die, block}``
   * - ``seed_upper``
     - to track
     - page type of the read (page bit 0)
   * - ``seed_done``
     - to dec
     - one-cycle pulse, one for each request, in order
   * - ``seed_offset[5:0]``
     - to dec
     - first sensing offset
   * - ``tag_index[11:0]``, ``tag_page[7:0]``, ``tag_sector[2:0]``,
       ``tag_buffer[1:0]``, ``tag_first[5:0]``, ``tag_current[5:0]``,
       ``tag_rereads[3:0]``, ``tag_walk[3:0]``, ``tag_keep``
     - to track
     - tag of the sector in Chien, held from Chien's ``start`` to the decision
   * - ``decide_valid``
     - to dec
     - one-cycle pulse, the cycle after Chien's ``done``
   * - ``decide_kind[2:0]``
     - to dec
     - status kind 0 to 4
   * - ``decide_corrections[4:0]``
     - to dec
     - correction field of the status word
   * - ``decide_reread``
     - to dec
     - a reread follows
   * - ``decide_rereads[3:0]``, ``decide_walk[3:0]``, ``decide_keep``
     - to dec
     - new reread count, walk position and keep flag for the tag
   * - ``requeue_valid``
     - to dec
     - one-cycle pulse: the reread entered the FIFO
   * - ``requeue_offset[5:0]``
     - to dec
     - its offset, the tag's new current offset
   * - ``idle``
     - to dec
     - no seed, access, sweep or reread in flight
   * - ``nand_up``
     - to track
     - the NAND crossings are out of reset

``dec_ctrl`` also gives ``mbist_ctrl`` ``dec_idle``: no entry, every buffer
``FREE``, no reclaim, the tracker idle and nothing pending toward the
sequencer. ``thr_track`` gives ``cfg_ring`` ``sweep_done``, a ``reread_event``
pulse for each reread written and an ``uncorr_event`` pulse for each
``UNCORR`` decision.

When requests meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - retry read, write-back, sweep and seed on the history port
     - decision first, then sweep, then seed. A seed waits for the whole
       sweep. A decision never meets a sweep, because a sweep starts only
       after a reset or after BIST, when no sector is in flight
   * - two reads of one block in flight
     - the younger was seeded before the older decoded. Its first reread
       takes the record's offset when the older stored another one. In the
       chip testbench's drift run (seed 1), 16 sectors of a block whose best
       offset has moved one step are all in flight and every one rereads
       once. That is 15 rereads per 16 sectors more than if the later
       sectors had been seeded from the first one's record. Read again
       afterwards, they need none
   * - syndrome unit, Chien and encoder on port B
     - each buffer has one owner, so they never meet on one buffer
   * - reread decision and a younger sector in the syndrome unit or BM
     - the reread discards the younger results in the same cycle, and the
       syndrome unit and BM start nothing in that cycle
   * - read while every buffer is held
     - it is forwarded once its seed returns, and only its grant waits for a
       free buffer
   * - program behind reads
     - it waits until every earlier command has sent its status
   * - reread and a program
     - they cannot meet, because no earlier read is in flight when a program
       starts and no later one is granted before the program's last sector
   * - BIST start against traffic
     - ``dec_idle`` is low while any command, buffer, reclaim or tracker
       access is in flight, so the start is refused. While ``bist_busy`` is
       high ``dec_ctrl`` holds ``cmd_ready`` low and starts no buffer
       operation
   * - core soft reset against traffic
     - ``dec_ctrl`` and ``thr_track`` restart empty. Every buffer is in
       ``RECLAIM`` until ``nand_idle`` is seen high, and no command is
       forwarded before that. The sweep runs again. ``host_if`` sends the
       ``ABORTED`` responses
   * - NAND or host soft reset against traffic
     - see below

NAND soft reset
^^^^^^^^^^^^^^^

``dec_ctrl`` watches ``rst_core_x_nand_n`` through a synchronizer (``nand_up``).
While it is low, every read forwarded to the sequencer whose data has not
arrived (no buffer yet, or a buffer in ``FILL`` for its first read or a reread)
ends ``ABORTED``, every program or erase forwarded and not ended ends
``ABORTED``, and buffers in ``FILL`` or ``SEND`` go to ``RECLAIM``. A pending
grant or command push is dropped, and ``thr_track`` cancels a reread in its
pipeline. Reads whose data are already in a buffer decode normally, and their
rereads queue once the link is back. An ended program still grants its
remaining sectors to ``host_if`` and drops their words, so that the host can
finish writing the page. Commands that were not forwarded wait. Once
``nand_up`` and ``nand_idle`` are both high the buffers in ``RECLAIM`` are free
and forwarding resumes.

Host soft reset
^^^^^^^^^^^^^^^

``dec_ctrl`` watches ``rst_core_x_host_n`` the same way. While it is low every
entry is marked dropped. A dropped command not yet forwarded is ended at once.
A forwarded one runs to its end with its response words discarded. A forwarded
program encodes zero words in place of the host words it did not get, so that
the sequencer can finish the page with valid codewords. Commands that arrive
after the reset are answered as usual, after the dropped ones have ended.

Models
------

``model/murphi/run.sh`` builds both models into ``build/control/murphi``,
runs them and prints ``models: PASS`` or ``models: FAIL``. It takes about two
minutes.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - model
     - size
     - result
   * - ``buffers.m``
     - 3 buffers, 5 commands, 4 outstanding, 2 sectors a program, retry
       limit 2, 2 core resets, 1 NAND soft reset
     - 876,202 states, about 30 s
   * - ``history.m``
     - 2 words of 2 records, 2 page types, offsets of one bit, one core
       reset
     - 12.2 million states, about 95 s

``buffers.m`` models the messages between ``dec_ctrl``, the sequencer and the
three decoder units, with both command queues, the grant and done queues, the
syndrome and BM result registers, the core soft reset and the NAND soft reset.
A message that the
receiving state does not expect is an error. It checks that every buffer has
one owner and that the owners agree with the buffer state, that each copy
delivered is the right sector at its latest sensing and was decoded from the
same data, that responses come in command order, that the sequencer's queue
has room for every read not yet forwarded, and that from every state all
commands can be answered with every buffer free. As in the design, reads are
forwarded without a buffer, and the command table and the sequencer's queue
hold as many commands as may be outstanding (4 in the model against 3
buffers, 16 in the design against 4).

``history.m`` advances the tracker's bank pipeline one clock at a time, with
the decision, sweep and seed requests, the direction table and the reread
FIFO. It checks that every read returns the last record written for its index,
that no write is lost once the pipeline drains, that the reread enters the
FIFO by edge 7, that a seed waits no longer than the sweep and two more
cycles, and that no decision meets a sweep.

What the models found
^^^^^^^^^^^^^^^^^^^^^

Each of these was a counterexample to an earlier version of a model, and each
is a case for the chip testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - case
     - counterexample
     - decision
     - test
   * - 1
     - without the discard, the reread waits for BM, which holds a younger
       locator for Chien, and nothing moves
     - discard younger syndrome and BM results at the decision
     - reread with one younger sector in BM and one in the syndrome
       register
   * - 2
     - the syndrome unit takes a younger filled sector while the reread
       fills, and the hang returns
     - strict sector order for the syndrome unit, its pointer back to the
       head at a reread
     - reread with two younger sectors filled
   * - 3
     - a program forwarded behind reads waits in the sequencer for grants
       while those reads hold every buffer and the head's reread cannot
       run, a deadlock
     - a program or erase waits until every earlier command has sent its
       status
     - four reads, the first needing rereads, then a program
   * - 4
     - two programs in flight make done kind 2 ambiguous
     - as 3
     - two programs back to back
   * - 5
     - ``nand_idle`` seen high at once after a core reset frees a buffer
       that port A is still filling
     - ``nand_idle`` is low while its crossing is in reset
     - core reset during a fill, then a read at once
   * - 6
     - commands forwarded during the reclaim keep the sequencer's queue
       busy, so ``nand_idle`` never rises, a deadlock
     - no forwarding or grant while any buffer is in ``RECLAIM``
     - command in the first cycle after a core reset, during a fill
   * - 7
     - the sequencer reports the fill that began before a core reset, for a
       buffer in ``RECLAIM``
     - the sequencer reports nothing begun before the reset
     - core reset during a fill, then reads on the same buffers
   * - 8
     - a seed read served before the sweep returns a stale record
     - seeds wait for the whole sweep
     - read in the first cycle after a core reset, of a block decoded
       before it
   * - 9
     - two rereads decided in a row overflow the reread FIFO and break the
       7-cycle path
     - at most one reread outstanding, from in-order delivery
     - rereads of two consecutive sectors, with the path assertion
   * - 10
     - a sweep started with a sector or a write-back in flight loses the
       write or meets a decision
     - BIST needs ``dec_idle``, which includes the tracker's ``idle``
     - BIST start in the cycle after a good decode
   * - 11
     - after a NAND soft reset a read whose buffer was granted but not yet
       filled waits for a fill that never comes
     - a NAND soft reset ends every read whose data have not arrived, and
       its buffer is reclaimed
     - NAND soft reset with one read granted and one waiting for its grant
   * - 12
     - a reread decided while the NAND side is in reset reaches the
       sequencer after it, for a buffer already reclaimed
     - the tracker cancels a reread in flight when ``nand_up`` falls, and the
       sector ends ``ABORTED``
     - NAND soft reset within 7 cycles of a decode that rereads

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

``buffers.m`` has three buffers instead of four, two sectors a program, no
erase, rejected command, host soft reset or BIST, and no data words
(each copy carries its sector and sensing as a tag). The tracker's latency is
taken as zero, so the decision comes with Chien's ``done``. The crossings are
ordered queues. Only ``nand_idle`` is delayed, by any number of steps. An ended
program's remaining sectors are skipped rather than granted to the host and
dropped.

``history.m`` has two words per bank, a sweep of two words, offsets of one bit,
and decisions at least two cycles apart, where real ones are over a thousand.
It leaves out the offset arithmetic, the NAND link reset and the seed's return
to ``dec_ctrl``, keeps the direction table without checking it, and counts
sectors rather than naming them.

Testbench
---------

``tests/control_tb.sv`` runs ``dec_ctrl`` and ``thr_track`` with the real
``hist_ram``, a buffer model with the wrapper's pin flops, and models of the
sequencer and the host. The sequencer model checks buffer ownership at every
port A access. The bench has two builds.

By default the decoder units and the encoder are models too. The Chien model
derives the counts from the distance between the sensing offset and a best
offset for each block, and checks that it drains the data that the syndrome
model read. This build covers plain reads, rereads that walk and step to the
best offset, two sectors of one page (the second takes the record's offset at
its first reread), the retry limit, a program behind reads, a program behind
four reads whose first rereads, an erase and a rejected command, a core, NAND
and host soft reset in mid-traffic with a command straight after, a NAND
soft reset two cycles after a decode that rereads, and sixteen reads with the
responses held, which must all reach the sequencer with only four buffers
granted while a seventeenth command is refused. With
``+fault`` it then holds the reread FIFO full once, and the path assertion must
stop the run.

With ``REAL_UNITS`` defined the bench uses ``bch_syn``, ``bch_bm``,
``bch_chien`` and ``bch_enc`` at ``P = 8``. It programs three pages through the
encoder and reads them back, with bits flipped by direction according to the
distance from each block's best offset, and compares every corrected word with
what the host wrote. Eight reads without rereads take about 1,360 cycles a
sector from the commands to the last status, first fill included, with one
response stall in eight. The later sectors of a page are seeded before the
earlier ones decode, so in blocks whose best offset is not 0 most of them
reread once, at the offset that the first sector stored.

Both builds check order, status kinds and reread counts, the discard and the
retry path length, and print ``CONTROL PASS``.

.. code-block:: sh

   sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
   verilator --binary --timing --assert -Wno-fatal -DFUNCTIONAL \
       --top-module control_tb --Mdir build/control/tb -o control_tb \
       tests/control_tb.sv rtl/dec_ctrl.sv rtl/thr_track.sv rtl/sync_2ff.sv \
       rtl/hist_ram.sv rtl/mbist_collar.sv \
       $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
       $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
   build/control/tb/control_tb

For the real units add ``-DREAL_UNITS``, ``rtl/bch_pkg.sv`` first in the list,
and ``rtl/bch_syn.sv rtl/bch_bm.sv rtl/bch_chien.sv rtl/bch_enc.sv
rtl/bch_gearbox.sv rtl/bch_read_queue.sv``.
