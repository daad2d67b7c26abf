Design review
=============

The plan was reviewed before any design work by readers who had no part in it
and had only the requirements and the plan. Each hunted one class of failure
across the whole design: ordinary operation (O), limits, errors and mode changes
(L), and budgets (B). A second reading of the plan and the requirements added
the cases R1 to R6. The table gives each failing case, its severity, the fix
that the specification now carries, and the bench run (``+test=NAME`` of the
chip testbench), model or sign-off item that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A stalled program write keeps the host driving ``host_data``, so no read
       can drain and no buffer frees.
     - high
     - The host may drop ``host_wvalid`` before its word moves and must hand
       over the bus within 32 cycles of ``host_rvalid``. Program words move only
       against a buffer grant.
     - ``stall``
   * - O2
     - A reread queued behind a younger read that waits for a buffer, with all
       four buffers held, never issues.
     - high
     - Rereads keep their buffer and have their own queue, served first. Reads
       reach the sequencer without a buffer and need one only for data output.
     - buffer-ownership model; ``retry``
   * - O3
     - A failed decode gives meaningless root counts, so stepping by its
       dominant direction is chance.
     - high
     - After a failed decode the offset walks both sides of the first sensing
       offset (R3).
     - ``retry``
   * - O4
     - The step taken from the history record alone repeats or overshoots.
     - high
     - Each buffer tag carries the first and the current sensing offset and the
       reread count. The retry path reads the record only to pick up an offset
       that another sector of the block has since decoded at.
     - history model; ``retry`` (two sectors of one page)
   * - O5
     - A plain mean over few sectors includes the first array read and cannot
       show the decoder's own rate.
     - medium
     - Steady-state mean from the fourth of at least 64 sectors, both dies
       interleaved. A unit test measures syndrome and Chien at ``8448/P`` cycles.
     - ``workload`` (``codeword_cycles``); the datapath unit test
   * - L1
     - Chien waits for a reread, the reread needs BM, and BM holds the younger
       sector's locator. Hang.
     - high
     - A reread discards the syndrome and BM results of every younger sector,
       which pass the syndrome unit again after it.
     - buffer-ownership model; ``retry``
   * - L2
     - A core soft reset frees a buffer that port A is still writing, and
       surviving FIFO ends replay stale entries.
     - high
     - Partner ends of crossings reset with the domain, ready stays low until
       both ends are out of reset, buffers return only when port A is idle, and
       sectors in flight end ``ABORTED``.
     - ``reset_core``, ``reset_nand``, ``reset_host``, ``reset_pad``
   * - L3
     - Port A's read data are timed only from ``A_CLK``, but at-speed BIST clocks
       it from ``A_BIST_CLK``, leaving the real path untimed.
     - high
     - A glitch-free clock mux on ``A_CLK`` selects clk_core in BIST and test
       mode and feeds ``A_BIST_CLK``, the pin flops and the collar.
     - bist-mode timing at both corners; crossings in every mode
   * - L4
     - BIST started during a NAND fill leaves a zero buffer that decodes as
       valid; switching ``A_BIST_EN`` with ``A_MEN`` high breaks the datasheet.
     - high
     - BIST starts only when idle, else it is refused on the ring. Port A is
       held with its enables low around the switch. Buffers are free and the
       history swept after a run.
     - ``bist``; the BIST run on the routed netlist
   * - L5
     - Scan shift data reach the NAND control pins and can erase blocks.
     - high
     - ``test_mode`` alone forces the pads.
     - scan shift simulation through every chain
   * - B1
     - A quarter-period strobe delay sized at one corner misses the write window
       at the other.
     - high
     - Both delay lines are sized from both corners' windows, derived in
       :doc:`nand`. The Liberty estimate left 0.08 ns, under the plan's 0.1 ns,
       so the write line has a ring-selected tap whose sign-off value each
       corner sets by case analysis (2 slow, 8 typical, 14 fast).
     - NAND port timing at both corners; ``program`` and ``workload``
   * - B2
     - A driving cell on the bidirectional pads loads 10 pF into the input slew.
     - high
     - No driver is named; board edges come from ``set_input_transition``.
     - sign-off ``sdc`` and ``electrical`` in every mode
   * - B3
     - The timer adds the pad's own 0.27 pF to the 10 pF load on ``host_data``,
       past the pad's 10 pF table edge.
     - medium
     - The load stays 10 pF. The extra count is the kit's convention: the
       pad's tables count the pad pin into their load axis (r08). None of the
       kit's three bidirectional pads meets both the 10 pF edge and the 12 ns
       clock to out (r08), so the item stays a listed miss with its figure
       (10.28 pF in r13).
     - sign-off ``electrical``; r08
   * - B4
     - As L3, seen from the crossing check.
     - high
     - As L3.
     - as L3
   * - B5
     - As O5, with page command overheads counted against the 54 cycles of
       headroom.
     - medium
     - As O5; the page overhead is budgeted in :doc:`nand`.
     - ``workload``
   * - R1
     - A sector decoded with 13 to 16 corrections is reread; the rereads fail and
       the sector ends uncorrectable although its data were once recovered.
     - high
     - Status ``KEEP`` marks a corrected copy that the host keeps; a failed last
       reread then ends ``KEPT``.
     - ``retry``, ``errors``
   * - R2
     - A page program sent as separate sectors programs an MLC page several times,
       or loses its page register to a reread.
     - high
     - A program carries a whole page, starts when earlier commands are complete,
       and no read passes it.
     - ``program``, ``stall``
   * - R3
     - After failed decodes the rereads search only one side of the offset.
     - high
     - The walk alternates both sides of the first sensing offset at growing
       distance; the last counted direction only picks the first side.
     - ``retry``
   * - R4
     - Buffers assigned before reads are queued stop the array read overlap, so
       the bus idles at each page change.
     - high
     - Reads are queued without a buffer; a buffer is needed only before data
       output.
     - ``workload``
   * - R5
     - After a core reset nothing sends the aborted statuses, and the host loses
       word alignment.
     - high
     - The host interface keeps the outstanding commands outside the core
       reset, pads the moving read and sends ``ABORTED`` for each.
     - ``reset_core``
   * - R6
     - The write DQS, delayed for the data window, misses the ONFI limit against
       CLK at one corner, and no limit checks it.
     - high
     - CLK is delayed by a line of eight cells so that DQS against CLK holds at
       both corners. The timer cannot compare two clocks at their pins, so the
       limit is held by the strobe window script and the bench's die model,
       not by the SDC (see :doc:`nand`).
     - ``checks/strobe_window.py``; ``taps`` and ``program``
