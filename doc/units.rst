Unit interfaces
===============

This chapter fixes the ports and channels between the units of ``oatmeal_core``.
Every unit in it is synchronous to the clock named in its table. All resets are
active low (``rst_n``) and asynchronous in assertion, synchronous in release. A
channel named *valid/ready* moves one item at each rising edge where both are
high, and its sender may not drop ``valid`` or change the item until it moves.

Codeword layout
---------------

A codeword is 1,056 bytes: data bytes 0 to 1,023, metadata bytes 1,024 to 1,027
and parity bytes 1,028 to 1,055. Buffer word ``w`` (0 to 263) holds bytes
``4w`` to ``4w+3``, byte ``4w`` in bits 7:0. Host word ``k`` (0 to 513) holds
byte ``2k`` in bits 7:0 and byte ``2k+1`` in bits 15:8.

The bit stream of a codeword runs through the bytes in order, each byte least
significant bit first, so stream position ``s`` (0 to 8,447) is bit ``s mod 32``
of buffer word ``s / 32``. The bit at stream position ``s`` is the coefficient of
``x^(8447-s)`` in the codeword polynomial ``c(x)``. The code is the binary
narrow-sense BCH code over GF(2^14) built on the primitive polynomial
``x^14 + x^10 + x^6 + x + 1``, with ``t = 16``, shortened to 8,448 bits. Its
generator ``g(x)`` is the least common multiple of the minimal polynomials of
``alpha^1, alpha^3, ..., alpha^31`` and has degree 224. Encoding is systematic:
``c(x) = m(x) x^224 + (m(x) x^224 mod g(x))``, where ``m(x)`` holds the 8,224
data and metadata bits.

An error at stream position ``s`` is a root ``alpha^-(8447-s)`` of the error
locator. Its direction is *1 to 0* when the bit was read as 1 and is corrected
to 0, and *0 to 1* otherwise.

Buffer port B
-------------

The four codeword buffers (``buf_ram``) are reached on port B through the
port B switch in ``dec_ctrl``, which connects each buffer to at most one of the
syndrome unit, Chien search and the encoder at a time. The memory BIST reaches
the macros through their own BIST pins instead. A unit
sees one buffer through these signals.

================  =====  ======================================================
signal            dir    meaning
================  =====  ======================================================
``rd_en``         out    read request for word ``rd_addr``
``rd_addr[8:0]``  out    word address, 0 to 263
``rd_valid``      in     ``rd_data`` holds a requested word
``rd_data[31:0]`` in     read word, in request order
``wr_en``         out    write ``wr_data`` to word ``wr_addr``
``wr_addr[8:0]``  out    word address
``wr_data[31:0]`` out    write word
================  =====  ======================================================

A read returns exactly three cycles after its request (wrapper input flops,
macro, output flops), but a unit must use ``rd_valid`` rather than count cycles, and must
have room for every word it has requested. A unit may request one word in every
cycle. The switch drops every read still in flight when a unit is started
or aborted, so no ``rd_valid`` arrives for a request made before that.

Decoder and encoder
-------------------

All four units run on ``clk_core`` and take the sizing parameter ``P`` (bits a
cycle, 7 to 12, default 8). Each has ``start`` (a one-cycle pulse that begins a
codeword), ``busy`` (high from ``start`` until ``done``) and ``done`` (a
one-cycle pulse). ``start`` is only given while ``busy`` is low. An ``abort``
pulse ends the codeword at once, clears ``busy`` and gives no ``done``.

``bch_syn``: reads buffer words 0 to 263 through port B and computes the 16 odd
syndromes ``S1, S3, ..., S31``.

===========================  =====  ============================================
signal                       dir    meaning
===========================  =====  ============================================
``syndromes[223:0]``         out    ``S(2i+1)`` in bits ``14i+13:14i``, held from ``done`` to the next ``start``
===========================  =====  ============================================

It takes at most ``ceil(8448 / P) + 16`` cycles from ``start`` to ``done``.

``bch_bm``: the inversionless Berlekamp-Massey algorithm in its binary form
(16 iterations).

===========================  =====  ============================================
signal                       dir    meaning
===========================  =====  ============================================
``syndromes[223:0]``         in     as above, sampled at ``start``
``locator[237:0]``           out    ``lambda_j`` in bits ``14j+13:14j``, j = 0 to 16, held from ``done``
``degree[4:0]``              out    degree of the locator
``failed``                   out    the locator's degree exceeds 16, valid at ``done``
===========================  =====  ============================================

It takes at most 600 cycles. The locator may be any nonzero multiple of the
textbook one, since only its roots count.

``bch_chien``: evaluates the locator at ``P`` positions a cycle in stream order,
inverts the flagged bits of words 0 to 256 (bytes 0 to 1,027) as it drains them to
the host as 514 host words, and counts the roots in bytes 1,028 to 1,055
without draining them.

===========================  =====  ============================================
signal                       dir    meaning
===========================  =====  ============================================
``locator[237:0]``           in     sampled at ``start``
``degree[4:0]``              in     sampled at ``start``
``out_valid``                out    valid/ready toward the host read FIFO
``out_ready``                in
``out_data[15:0]``           out    corrected host word, word 0 first
``errors_10[4:0]``           out    roots in drained bits read as 1, held from ``done``
``errors_01[4:0]``           out    roots in drained bits read as 0
``errors_parity[4:0]``       out    roots in the parity bytes
``failed``                   out    root count differs from ``degree``, or ``degree`` is over 16
===========================  =====  ============================================

The counts saturate at 31. The total number of corrections is
``errors_10 + errors_01 + errors_parity`` when ``failed`` is low. With
``out_ready`` held high it takes at most ``ceil(8448 / P) + 24`` cycles from
``start`` to ``done``; the unit stalls, losing nothing, while ``out_ready`` is low.

``bch_enc``: takes 514 host words of a program sector, writes them and the 28
parity bytes into a buffer through port B (words 0 to 263).

===========================  =====  ============================================
signal                       dir    meaning
===========================  =====  ============================================
``in_valid``                 in     valid/ready from the host write FIFO
``in_ready``                 out
``in_data[15:0]``            in     host word, word 0 first
===========================  =====  ============================================

With ``in_valid`` held high it takes at most ``ceil(8224 / P) + 24`` cycles.

Core structure
--------------

``oatmeal_chip`` holds the pads and one ``oatmeal_core``. The core holds these
instances.

==================  ===============  ==============================================
instance            module           clock
==================  ===============  ==============================================
``u_clkrst``        ``clk_rst_gen``  all: test-mode clock muxes, reset synchronizers
``u_ring``          ``cfg_ring``     clk_ring, with synchronizers into the others
``u_host``          ``host_if``      clk_host, with the host/core FIFOs
``u_seq``           ``nand_seq``     clk_nand, with the core/NAND FIFOs
``u_phy``           ``nand_phy``     clk_nand and the NAND strobes
``u_dec``           ``dec_ctrl``     clk_core, with the port B switch
``u_track``         ``thr_track``    clk_core
``u_syn``           ``bch_syn``      clk_core
``u_bm``            ``bch_bm``       clk_core
``u_chien``         ``bch_chien``    clk_core
``u_enc``           ``bch_enc``      clk_core
``u_bist``          ``mbist_ctrl``   clk_core
``u_buf[0..3]``     ``buf_ram``      port A on the buffer clock, port B on clk_core
``u_hist[0..3]``    ``hist_ram``     clk_core
==================  ===============  ==============================================

``buf_ram`` and ``hist_ram`` each hold their macro, its ``mbist_collar``, the
flops on its pins, and (``buf_ram`` only) the ``clk_mux`` that makes the buffer
clock. ``cfg_ring`` holds the 64-bit chain and its register fields.

Clocks and resets
-----------------

``clk_rst_gen`` takes the four pad clocks, ``rst_n``, ``test_mode`` and the three
soft reset bits (``clk_ring`` domain), and gives:

=======================  ============  ==================================================
signal                   clock         meaning
=======================  ============  ==================================================
``clk_core_g``           clk_core      core clock (the pad clock, a wire)
``clk_nand_g``           clk_nand      ``clk_nand``, or ``clk_core`` in test mode
``clk_host_g``           clk_host      ``clk_host``, or ``clk_core`` in test mode
``clk_ring_g``           clk_ring      ``clk_ring``, or ``clk_core`` in test mode
``rst_ring_n``           clk_ring      ``rst_n`` only
``rst_core_n``           clk_core      ``rst_n`` or core soft reset
``rst_nand_n``           clk_nand      ``rst_n`` or NAND soft reset
``rst_host_n``           clk_host      ``rst_n`` or host soft reset
``rst_core_x_host_n``    clk_core      core ends of host crossings: core or host reset
``rst_host_x_core_n``    clk_host      host ends of core crossings: host or core reset
``rst_core_x_nand_n``    clk_core      core ends of NAND crossings: core or NAND reset
``rst_nand_x_core_n``    clk_nand      NAND ends of core crossings: NAND or core reset
``rst_ring_x_core_n``    clk_ring      ring ends of core status crossings: core reset
=======================  ============  ==================================================

Each reset asserts asynchronously and releases through a ``reset_sync`` of its
own clock. In test mode every reset is ``rst_n`` itself and every clock is
``clk_core``. The host interface and sequencer keep the state that must outlive
a partner's reset (the outstanding commands, the NAND operation in progress) on
their own domain reset, and reset only their crossing ends with the partner.

Host interface, core side
-------------------------

All on ``clk_core``, reset by ``rst_core_x_host_n``.

=======================  =====  ==============================================================
signal                   dir    meaning
=======================  =====  ==============================================================
``cmd_valid/ready``      out    a command, valid/ready
``cmd_data[24:0]``       out    1:0 operation (0 rejected, 1 read, 2 program, 3 erase), 2 die,
                                13:3 block, 21:14 page, 24:22 sector
``wr_valid/ready``       out    a program write word, valid/ready
``wr_data[15:0]``        out
``wr_grant``             in     one-cycle pulse: the host interface may take 514 more program words
``rsp_valid/ready``      in     a response word, valid/ready
``rsp_data[15:0]``       in
``rsp_status``           in     this word is the status word that ends a response
``host_idle``            out    no command outstanding at the host interface (synchronized)
``bist_busy``            in     hold ``host_wready`` low
=======================  =====  ==============================================================

``host_if`` also has its pad-side signals: ``host_data_in[15:0]``,
``host_data_out[15:0]``, ``host_data_oe`` (one enable for the bus),
``host_wvalid``, ``host_wready``, ``host_rvalid``, ``host_rready``, on
``clk_host_g`` and ``rst_host_n``, and the crossing ends' reset
``rst_host_x_core_n``.

Sequencer, core side
--------------------

All on ``clk_core``, reset by ``rst_core_x_nand_n``. Each channel crosses in an
asynchronous FIFO inside ``nand_seq``.

=======================  =====  ==============================================================
signal                   dir    meaning
=======================  =====  ==============================================================
``cmd_valid/ready``      in     a read, program or erase in host order
``cmd_data[30:0]``       in     1:0 operation (1 read, 2 program, 3 erase), 2 die, 13:3 block,
                                21:14 page, 24:22 sector, 30:25 read offset (signed)
``reread_valid/ready``   in     a reread, served before the command queue
``reread_data[32:0]``    in     30:0 as ``cmd_data`` with operation 1, 32:31 buffer
``grant_valid/ready``    in     a buffer for the next read's data output, or for the next
                                program sector's data input, in command order
``grant_buf[1:0]``       in
``done_valid/ready``     out    an ended buffer transfer or operation
``done_data[4:0]``       out    1:0 kind (0 buffer filled by a read or reread, 1 program
                                sector sent, 2 program or erase ended), 3:2 buffer, 4 fail
``nand_idle``            out    no operation queued or running and port A idle (synchronized)
``nand_ready``           out    initialization ended (synchronized)
``retry_limit`` etc.            none: the sequencer takes no ring fields but ``nvddr_enable``
=======================  =====  ==============================================================

Port A of the buffers is driven by ``nand_seq`` on ``clk_nand_g`` through one
shared set of pins that ``buf_ram`` registers:

=======================  =====  ==============================================================
``a_men[3:0]``           out    one enable for each buffer
``a_wen``, ``a_ren``     out    write, read
``a_addr[8:0]``          out
``a_din[31:0]``          out
``a_dout[31:0]``         in     read word of the enabled buffer, 3 cycles after the request,
                                selected in ``oatmeal_core`` by the delayed ``a_men`` and ``a_ren``
``a_hold``               in     BIST owns port A: stop all port A traffic
``a_held``               out    port A is stopped with every ``a_men`` low
=======================  =====  ==============================================================

NAND PHY
--------

``nand_phy`` sits between ``nand_seq`` and the NAND pads. It has the pad-side
signals ``nand_io_in/out[7:0]``, ``nand_io_oe``, ``nand_dqs_in``,
``nand_dqs_out``, ``nand_dqs_oe``, ``nand_we_n``, ``nand_re_n``, ``nand_cle``,
``nand_ale``, ``nand_wp_n``, ``nand_ce_n[1:0]``, ``nand_rb_n[1:0]``, and a
sequencer-side interface that its owner defines.

Decode control and tracker
--------------------------

``dec_ctrl`` owns buffer states, sector order, the port B switch, and the
response words. ``thr_track`` owns the history banks' functional port, the
seed lookup, the reread decision pipeline and the sweep. They give the ring
one-cycle ``reread_event`` and ``uncorr_event`` pulses, at least 40 core cycles
apart, and ``dec_ctrl`` gives ``mbist_ctrl`` its ``dec_idle`` level. Their channel to each other is defined in :doc:`decode_control`.
``dec_ctrl`` also takes ``rst_core_x_host_n`` and ``rst_core_x_nand_n`` to see
a partner's reset.

Memories and BIST
-----------------

``buf_ram`` (one per buffer):

=======================  =====  ==============================================================
``clk_nand_g``           in     port A functional clock
``clk_core_g``           in     port B clock, BIST clock
``bist_mode``            in     (core) select ``clk_core`` for port A; held while BIST owns it
``test_mode``            in
``a_men``, ``a_wen``,    in     port A, from ``nand_seq``, registered in the wrapper
``a_ren``, ``a_addr``,
``a_din``
``a_dout[31:0]``         out    port A read word from the pin flops
``b_men``, ``b_wen``,    in     port B, from the switch in ``dec_ctrl``, registered in the wrapper
``b_ren``, ``b_addr``,
``b_din``
``b_dout[31:0]``         out    port B read word from the pin flops
BIST bus                        from ``mbist_ctrl``; the collar holds the macro's BIST pins
=======================  =====  ==============================================================

Each ``buf_ram`` also takes ``rst_nand_n`` and ``rst_core_n`` for its pin
flops and gives its collar's ``bist_fail``. ``hist_ram`` is the same with one
port (64-bit data, a 64-bit bit mask) and ``rst_core_n``. The exact port lists
are in :doc:`infrastructure`.

``mbist_ctrl`` runs March C- on all eight collars at once, takes ``bist_start``
(synchronized) and the idle levels, and gives the ring status fields and a
``sweep_request`` to ``thr_track`` at the end of a run.
