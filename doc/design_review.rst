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

Release 1.1 clock plan
----------------------

From release 1.1 every macro clock pin arrives earlier than its own pin flops
by a designed offset (see the plan's SRAM clock offset). The architecture's
change was read by one reader with the requirements and the plan alone (K1 to
K5), and the plan's SRAM clock offset section by a second fresh reader (S1 to
S3). Runs r15 to r17 hold the measurements; r16 is release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - A buffer's ``A_CLK`` taken off its tree ahead of the port A clock mux
       would keep toggling while ``A_BIST_EN`` changes, and the macro and its
       pin flops would run on different clocks around a switch.
     - high
     - The macro pins are taken off at the mux output or below it, so
       ``A_CLK`` and ``A_BIST_CLK`` stay one net behind the mux.
     - the SRAM clock query of ``checks/floorplan_check.py`` on the final
       layout, seen to fail on ``tests/cases/check_floorplan_clock_bad.py``;
       sign-off's gate-level ``bist`` run on the routed netlist; bench run
       ``bist``, which asks for BIST during traffic
   * - K2
     - ``MEN`` and ``WEN`` need +0.31 to +0.45 ns of setup, so the offset gives
       them nothing and costs them its full size in setup.
     - medium
     - The enables are listed apart in the offset budget. Their setup bound
       lies near 7 ns, far above the offset.
     - SRAM slack by pin group in the plan's measured offset table, 0.4 ns
       floor (r16)
   * - K3
     - Macro hold grows with the clock slew at the macro pin, so an offset
       sized at a sharp edge falls short where a tap reaches the pin over a
       long wire.
     - medium
     - The budget takes the hold at up to 0.2 ns of clock slew, and each tap
       has a repeater every 400 um, which holds the slew at the macro pins
       near 0.1 ns.
     - macro pin slew at both corners in the measured offset table; hold cells
       on macro inputs before and after (r15, r16)
   * - K4
     - A collar flop that drives ``B_BIST_DIN`` from port A's mux output would
       share only the path up to the mux with ``B_BIST_CLK``.
     - medium
     - None needed: the collars clock every ``B_BIST_*`` input from port B's
       clock.
     - bist-mode hold on the port B pins in the measured offset table (r16)
   * - K5
     - The clock text said that the port A pin flops and collar share the
       ``A_BIST_CLK`` net and that clk_core reaches every ``*_BIST_CLK`` pin.
     - low
     - Reworded: the same mux output, with the macro pins taken off ahead of
       the branch; clk_core reaches port A in bist mode.
     - none needed
   * - S1
     - The targets of 1.0 ns at the slow corner and 0.5 ns at the fast one do
       not fit one branch, and at the pin flop's derated clock to output and
       the fastest data slew the fast corner needs 0.42 ns, 0.52 ns with the
       flow's margin.
     - medium
     - The budget takes the derated clock to output and the worst data slew,
       and the targets are 1.2 ns at the slow corner and 0.6 ns at the fast
       one, both required of every tap.
     - the clock tree stage's offset report; hold cells on macro inputs (r16)
   * - S2
     - Port A's highest tap is its mux output, and a fixed chain of four
       buffers leaves some buffers short of the target.
     - high
     - Each port A branch takes buffers one at a time until it holds the
       offset and its tap's repeaters at both corners, up to twelve.
     - the clock tree stage's report of each port A branch; port A rows of the
       measured offset table (r16)
   * - S3
     - The plan's clock tree table allowed 0.3 ns of spread within clk_core
       with the macros included, which the offset breaks on purpose.
     - low
     - The row counts registers only, and the macro offset has a row of its
       own.
     - the plan's clock tree table (r16)

Release 1.2 walk rule and ECO plan
----------------------------------

Release 1.2 skips a failed-decode walk entry equal to the offset just sensed
and makes the change as an ECO on the routed layout of release 1.1. A fresh
reader with the requirements, the plan and the interface's read-tracking
rules alone reviewed the rule and the ECO plan (W1 to W9). The review was
started before the ECO stage, but the stage's first version was written while
it ran, so each finding was checked against that version afterwards and the
plan and the stage were brought to the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The routed layout has a filler on every free site, so the new cells,
       diodes and repair buffers have no site, and removing fillers breaks
       "no start cell moved" unless they are listed. Rerunning 1.1's filler
       stage and fill would redraw the whole core.
     - high
     - Fillers are taken out only under new cells and listed as ``frozen``
       exceptions by name; every other cell is locked while the new ones are
       legalized, and the gaps get fillers again. 1.1's filler stage is not
       run, and the GDS keeps 1.1's fill outside the changed metal.
     - frozen (``cells_moved`` 0) and drc of the release 1.2 run
   * - W2
     - The nets joined to the new cone (``tag_current`` and the other register
       outputs) are rerouted over their whole length, through fill that a
       region around the new cells alone would keep.
     - high
     - The changed region of the fill holds the outline of every rerouted
       net, and the fill step stops unless every Metal1 to Metal5 shape that
       differs between 1.1's stream and the ECO's lies inside it. Fill is
       drawn again in the region grown by 5 um, so vacated and new tracks are
       both refilled.
     - drc and density of the release 1.2 run
   * - W3
     - With the history record's offset replacing the first reread, the rule
       did not say whether the replaced entry, and one skipped before it,
       count as used.
     - medium
     - The interface states that both count as used, as the replaced entry
       does in release 1.1, because the skip is decided before the record is
       read.
     - ``tests/walk_tb.sv`` case h and ``tests/test_model.py`` (stored offset
       on the first reread after a skip)
   * - W4
     - Joined nets gain loads and new wires, so old paths through them can
       slow down, and resizing a start cell would break the frozen placement.
     - medium
     - Repair covers the paths through every net whose pins changed, with new
       cells only; no start cell is resized.
     - slack of the release 1.2 run against r16's, by mode and corner
   * - W5
     - The text's claim that only a copy sensed off the walk can equal the
       next entry was false: a heavy step after a walk reread can land on the
       next entry too, so skips can follow walk rereads, and the walk position
       can wrap within retry limit 15.
     - medium
     - The text now says that the skip is decided with the ``d`` of the moment,
       that at most one entry is skipped for each failed decode, and that the
       position wraps to ``+d``. The reference tracker counts the position
       modulo 16. ``d`` is shared by every sector of a page type but cannot
       change between two copies of one sector: the copies arrive back to back,
       the decoder starts the next Chien search only after the decision on the
       copy before (``dec_ctrl.sv``), and ``d`` changes only when a decode that
       did not fail ends.
     - ``tests/walk_tb.sv`` (wrap case), ``tests/test_model.py``
   * - W6
     - At a saturation edge every other reread repeats the edge offset: from
       +31 with ``d = +1`` and retry limit 4 the sector is sensed at +31, 30,
       +31, 29, +31.
     - medium
     - None in release 1.2, listed as a weakness. The rule compares with the
       offset just sensed, as specified. Also skipping every saturated entry
       would miss the edge where the stored offset replaced the first reread
       (first sensing at 30, ``d = +1``: the entry at +31 is replaced, and a
       later saturated one is skipped), and needs up to three skips a decode.
     - ``tests/walk_tb.sv`` and the bench run ``walk_edge`` state the sequence
   * - W7
     - Comparing each register's next state with the layout's netlist fails
       on every register, because the layout has scan chains and a fresh
       synthesis has none.
     - medium
     - The comparison is between the two synthesized netlists, 1.1's rebuilt
       by the same script, neither with scan chains.
     - the ECO stage's list of changed registers
   * - W8
     - "Every check that passes on 1.1" would let a check that is pending on
       1.1 drop out of the ECO, and the hold cell target had no number.
     - low
     - The ECO is signed off with 1.1's limits, 1.1's two open checks stay in
       ``signoff/pending`` for it, and the hold cells are counted by the hold
       census against 64 plus those on paths through new cells.
     - the release 1.2 run's pending rows and hold census
   * - W9
     - A heavy decode at +31 that steps outward rereads +31 until the retry
       limit, and gets the same copy each time from the die's page register.
     - low
     - None in release 1.2: the rule concerns walk entries, and the sector
       ends ``FINAL`` with correct data. Listed as a weakness.
     - ``tests/walk_tb.sv`` (heavy decode at the edge)

Release 1.3 spare-cell plan
---------------------------

Release 1.3 lays release 1.2's function out again with islands of spare
cells. A fresh reader with the requirements, the plan and the job statement
of the spare-cell plan alone reviewed the plan's first version of "Release
1.3: spare cells" before the spare stage was written (P1 to P10). The plan now
carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Two extra islands fixed at r18's tracker centroid don't follow a
       tracker that the fresh placement puts elsewhere, and a target measured
       from the centroid hides the registers' spread.
     - high
     - The lattice is completed to a square one within 450 um of the walk's
       registers, and the target is measured from each of the ten walk
       registers, the poorest reported. The centroid figure is reported too.
       No placement region holds the tracker, so a drift of more than about
       150 um can still miss the target.
     - ``checks/spare_check.py`` on the release run's final DEF
   * - P2
     - A fix that rebuilds the saturating step of ``hold_target`` needs about
       six XOR and six XNOR gates, more than four islands hold, and the
       target counts gates of any kind.
     - high
     - None: the mix stays general, since a richer tracker island costs area
       that the 53% limit doesn't leave. Listed as a weakness in the plan.
     - the plan's "Islands" section
   * - P3
     - Flip-flops with tied clocks could show as unclocked or unconstrained
       registers, and a constraint naming a spare matches nothing in the
       synthesized netlist.
     - high
     - No constraint names a spare. The spare registers are listed as
       inserted at layout for equivalence and the RTL check. Sign-off's
       structure, constrained and crossings checks judge them on the release
       run, and passed in r19.
     - sign-off of ``oatmeal-spare`` (r19)
   * - P4
     - The island is 71.52 um of sites, not 70.9, and lattice points on macros
       move rather than vanish, so the plan's count of 62 islands is low and
       utilization nears 53%.
     - medium
     - Widths and count restated. The stage came to 101 islands (0.66% of
       the core) with the channels kept free, and r19 reached 52.80%. The
       margin is read from each run.
     - ``checks/spare_check.py``, utilization (r19)
   * - P5
     - The right edge of the core isn't a multiple of the pitch, and a
       distance to the island's centre hides the farthest cell of a 38 um
       island.
     - medium
     - The stage samples every row and fills in islands until each sample
       lies within 180 um. The check measures to the farthest corner of the
       box around the island's cell centres, and islands are three rows of
       about 25 um.
     - ``checks/spare_check.py``, reach
   * - P6
     - A spare flip-flop's clock adds a ninth sink to a leaf, no delay cell can
       pad its hold, and islands in the I/O strip lie among other clock
       domains.
     - medium
     - The plan says that a change joins the clock of the domain it serves,
       is timed at both corners and can't keep the clock tree frozen. No
       delay cell was added. Hold is padded with inverter pairs or the buffer.
     - the plan's "Spare cells" section
   * - P7
     - The rehearsal's inverter pair proves no function, has no timing, DRC or
       LVS, and a routing step that repairs antennas with diodes adds cells.
     - medium
     - The rehearsal adds no diode, and its frozen check keeps
       ``base_layers``, so a diode fails it. The plan states what the
       rehearsal does not prove.
     - the rehearsal's frozen check
   * - P8
     - Nothing checks that the spares survive repair intact, and release 1.2's
       dead-gate sweep would remove every spare.
     - medium
     - The spare check judges each island's exact mix, fixed status, ties and
       open outputs. The plan bars a sweep beyond the change's own cone.
     - ``checks/spare_check.py``, ``tests/spare_selftest.sh`` (a rail tie)
   * - P9
     - Islands fixed in the NAND PHY's strip and the buffer row's channels
       take sites that PHY registers and repeaters need.
     - low
     - The buffer row's channels hold no island, because their partial
       blockages keep fixed cells out. The islands take about 2% of the I/O
       strip's sites. In r19 the write strobe reaches the DQS pad 0.20 ns
       sooner than in r18, because the write delay line's last multiplexer
       drives a shorter wire, and the write data lose 0.15 ns of setup at
       the slow corner. Whether the islands moved that wire was not found.
       The strobe window check passes.
     - ``checks/strobe_window.py``, sign-off slack (r19)
   * - P10
     - The utilization rule, the name pattern, the island removed by the
       self-test and the 0.1 ns and 1% targets were ambiguous.
     - low
     - The rule follows the floorplan check, the pattern is
       ``spare_<island>_<cell>_<index>``, the self-test removes the island
       nearest the core's centre, and a figure past 0.1 ns or 1% is a miss.
     - ``tests/spare_selftest.sh``

Release 1.4 edge rule and ECO plan
----------------------------------

Release 1.4 adds rules at the saturation edges and makes the change as a
metal-only ECO of release 1.3's layout with its spare cells. A fresh reader
with the requirements, the interface's read-tracking text and the plan's
section "Release 1.4: metal-only ECO of the walk at the edges" alone reviewed
them before the ECO stage was written (E1 to E10). The reader worked every
row and example of the interface's table by hand and found them to follow
the rule. The text and the plan carry the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The room's edge term took ``heavy``, which settles 1.0 ns after
       ``!under_limit``, through three gates, so its estimate of +0.7 ns was
       about +0.25 ns, below the plan's own 0.40 ns.
     - high
     - The term is built from ``tag_current`` and the failed flag, which
       settle early, and the step's direction chooses it last through a mux.
       A good decode ends ``FINAL`` without a reread with or without room, so
       no ``heavy`` is needed. The estimate was replaced by the ECO stage's
       timing.
     - ``edge_timing.rpt`` of the ECO stage, and equivalence
   * - E2
     - The net names of the change hold only for a 1.3 rebuilt exactly as
       released.
     - high
     - The release run records the rebuilt final DEF's checksum against
       r19's, and ``flow/edge_points.py`` stops the build unless the change
       makes every tracker register of the rebuilt netlist match the
       synthesized 1.4 RTL. Stored hashes of 1.3's masks were not added: the
       mask list compares with the rebuilt GDS.
     - the release run's checksums and ``edge_points.txt``
   * - E3
     - Where the history record replaced the entry that lands on an edge, the
       walk can skip the edge without having sensed it. The finding also held
       that a ``d`` reversed by another sector's decode between two failed
       decodes of one sector does the same; that case cannot arise, because
       no other decode ends between two copies of one sector (W5).
     - medium
     - The history record case is listed in the README's weaknesses. The
       reversed-``d`` example is no longer in the interface.
     - ``tests/test_model.py``
   * - E4
     - The step away must not act on a heavy decode, and the ``d`` that it
       uses was not defined.
     - medium
     - The interface states that the rules apply to failed decodes only and
       use the ``d`` of the moment. In the netlist the heavy branch keeps
       priority.
     - ``tests/walk_tb.sv`` under ``EDGE_RULE`` and equivalence
   * - E5
     - "Gates behind a register" is no hold argument, and hold repair by
       spares would not show in the census.
     - medium
     - The stage times hold at both corners before and after the change
       (+0.103 ns at the fast corner in both). A repair would use spare
       inverter pairs, counted beside the census.
     - ``edge_timing.rpt`` and sign-off's slack items
   * - E6
     - Rerouting every touched net, tie nets included, and an undefined
       changed region for fill.
     - medium
     - The region is the box of every bound spare and rerouted wire, grown
       by 5 um, and the fill step stops if a metal differs from 1.3's
       outside it. The spares used lie near the tracker, far from the
       strobe.
     - fill step and DRC of the release run
   * - E7
     - The frozen keep list and the mask list did not name every mask that
       must stay.
     - medium
     - ``base_layers`` holds every cell, orientation and fill; the mask list
       prints each changed layer and fails on any layer below Metal1 and on
       the seal ring, and the fill step fails on a changed TopMetal1 or
       TopMetal2.
     - the mask list and frozen check of the release run
   * - E8
     - Antenna repair adds diodes by default.
     - low
     - The router cures antennas with metal bridges only, and repair uses
       jumpers alone; the stage stops on any added cell.
     - ``edge_eco.log`` (antenna count) and sign-off's antenna check
   * - E9
     - The patch table named two of ``_02686_``'s three loads and miscounted
       the nets read.
     - low
     - The table names every moved pin and its function, and the nets read.
     - equivalence and ``tests/walk_tb.sv`` (W9 cases check the walk step and
       the reread count)
   * - E10
     - Wording: "one step away" read as 30; the row ``+31 H+ G`` has no G;
       the wrap's edge repeat from 30 at retry limit 10 and more was not
       listed.
     - low
     - Reworded, the row shows H+ on every copy, and the wrap's edge repeat
       is listed.
     - ``tests/test_model.py`` (wrap cases)

Release 1.5 square die plan
---------------------------

Release 1.5 lays release 1.4's function out in a square die for a second
package. A fresh reader with the requirements and the plan's section
"Release 1.5: the square die" alone reviewed it before the flow changed
(Q1 to Q12). The plan carries the fixes below, and the release run the
tests.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - Q1
     - The plan put the whole decoder in the 241 um buffer channel, which
       holds 0.49 mm2, while 1.4's Chien cells alone spanned 1.54 x 0.53 mm.
     - high
     - The plan gives each band's area and the units' cell areas. The
       channel holds the buffers' pin flops and collars, and the decoder
       fills the rest and spreads into the logic band.
     - placement picture and global route congestion of the development and
       release runs
   * - Q2
     - Pads spread in slots of 84.96 and 96.67 um leave gaps that the I/O
       fillers might not close, and a 0.72 um gap stood at the end of two
       edges in the first floorplan.
     - high
     - The die is rounded up to whole microns (2,767 x 2,765 um), so the
       1 um pad grid and the 1 um filler close every gap. The plan gives the
       true spacing (5 um, 4 um where a slot rounds down).
     - the floorplan run's ring read from its DEF, and DRC and LVS of the
       release run
   * - Q3
     - The retry path's distances were understated: the lower banks' pins
       reach 0.82 mm to either side of the tracker, so the far pins are
       1.27 and 1.59 mm away, not 0.9 and 1.2.
     - medium
     - The figures and the gain (0.6 mm or more each way) are corrected, and
       the release run reports the transport stages' worst slack beside
       r20's.
     - release run record
   * - Q4
     - Metal5 runs horizontally, so no vertical wire crosses a macro, and the
       channels' tracks and halos were not counted.
     - high
     - The plan counts tracks in every channel and column against the wires
       that cross (about 260 for the upper banks against more than 1,000),
       and states the 8 um halo. Detailed routing starts only with no global
       route overflow.
     - global route report of the development and release runs
   * - Q5
     - The write group fixes only the strobe's side, and the expected setup
       figure had no basis.
     - medium
     - The DQ launch flops stay in the NAND PHY's region under the pads. The
       setup expectation is withdrawn, and the strobe window check reports
       each DQ bit at both corners.
     - strobe window check of the release run
   * - Q6
     - A write group stage among shared stages could change the first
       part's rebuild.
     - medium
     - The stage and the package file run only in the square part's build,
       and the spare stage's fixed-cell rule finds no fixed cell in the first
       part. The release run rebuilds 1.4 and compares its final DEF with
       r20's checksum.
     - the release run's checksums
   * - Q7
     - The supply pads' places within each edge have no source, and the
       bonding order check holds the layout to the plan's own table.
     - medium
     - The plan says which parts come from the second package's requirement
       and which were chosen here, and that the package drawing must be
       checked against the table before bonding.
     - open: no drawing of the second substrate is in the project
   * - Q8
     - The host group spans 1.9 mm of the right edge, and the plan placed
       neither its I/O flops nor its clock.
     - medium
     - The plan states that the placer puts the I/O flops beside their pads,
       and sign-off times the host budgets at both corners with the
       clk_host tree's latency.
     - sign-off timing of the release run
   * - Q9
     - The grid's strap counts (27 and 29, 90 and 89 pieces) were not
       explained, and no IR figure came before the release run.
     - medium
     - The plan explains the counts (27 straps of each net on each top
       layer, VSS's two TopMetal1 stubs, the side pads' rail joins). A
       development run is checked with ``--only power,ir``.
     - development run's power and IR, and the release run's
   * - Q10
     - The utilization margin rested on 1.3's area, the buffer columns did
       not add up, and the first part's die area was unstated.
     - low
     - The columns (287.5, 100.3 and 288.0 um) and the first part's
       4,086.0 x 1,956.1 um are given. 1.4 adds no cell to 1.3. The measured
       utilization replaces the estimate.
     - floorplan check of the release run
   * - Q11
     - The spare lattice's rule near macros was not given, and reach is
       measured across macros.
     - medium
     - The plan gives the 170 um pitch and the rule for points on a macro,
       and lists the straight-line measure as a weakness.
     - spare check of the release run
   * - Q12
     - The power target named no workload or corner.
     - medium
     - The power run keeps 1.4's workload, mode and typical corner, so the
       figures compare directly.
     - sign-off power of the release run

Release 1.6 double-density part
-------------------------------

Release 1.6 makes a double-density derivative of the first part. The job's
draft was read against the requirements, the project's documents and RTL,
the kit's macro data and the part's locked limits (D1 to D5), and the plan's
section "Release 1.6: the double-density part" was then reviewed by a fresh
reader with the requirements, the whole plan and 1.4's released figures
before the RTL and the flow changed (G rows). The plan and the specification
carry the fixes below, and the release run the tests.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - fix
     - covered by
   * - D1
     - A bench run of its own for leaving test mode would be a thirteenth,
       while sign-off allows twelve, and ``reset_pad`` dropped ``test_mode``
       and ``rst_n`` together, a sequence whose gate-level result depends on
       the chain order (r21's development layout failed seed 3).
     - high
     - The specification states the exit sequence. The new part's bench
       patch makes ``reset_pad`` follow it and check that no NAND pin moves
       before the first command, the project's gate-level script adds
       seeds, and the new tests fit the twelve runs or run in the project's
       own scripts on all three netlists. The benches of 1.1 to 1.5 keep the
       simultaneous drop, and the README lists it.
     - gate-level simulation of ``oatmeal-dd``; the project's gate-level
       seeds
   * - D2
     - A die area goal of 9,060,000 um2 allows 396 rows, about 18,200 um2 of
       cells above 1.3's at 53%, while the wider index, the islands of a
       taller core and a taller die's hold and clock cells need about 17,500
       to 18,600 um2.
     - high
     - The goal is 9,075,000 um2 (397 rows, about 25,000 um2 for the
       change), and the plan counts each addition against it.
     - die area goal and utilization check of ``oatmeal-dd``
   * - D3
     - CI took 1,023 s at 8c99257, and the new part adds a synthesis, design
       and bench checks and floorplan checks.
     - medium
     - A lane that repeats sources another lane checks may leave CI only
       where its release's make target still runs it, and the README says
       which.
     - CI time in the run record
   * - D4
     - "The history records grow by one bit" can be read as a change of the
       record format.
     - low
     - The index grows by one bit and the count doubles. Records stay 32
       bits.
     - the specification's record table
   * - D5
     - A reader given the plan's section alone lacks the retry stage table,
       the BIST schedule and the SRAM offset derivation held elsewhere in
       the plan.
     - low
     - The reader gets the requirements, the whole plan and 1.4's released
       figures.
     - this table's G rows
   * - G1
     - The BIST schedule ran the banks' 1,024-word march with the buffers'
       port A march, while 1.4's controller drives one operation stream
       with 9-bit addresses to all eight collars. From the second cycle the
       two marches need different operations (at cycle 600 the buffers are
       in up(r0,w1) at word 44, the banks in up(w0) at word 600), and the
       plan said the collars stay 1.4's.
     - medium
     - The banks get a March C- sequencer and a bus of their own with 10-bit
       addresses, and march their 1,024 words while the buffers run port A
       and then port B; an assertion holds that both end in the same cycle.
       The specification and the plan give this schedule (about 11,400
       cycles with the sweep) and the plan counts its flops.
     - bench run ``bist`` on the RTL and the netlists, and the bench's fault
       injected above word 511
   * - G2
     - The cell budget took 1.5's 90 um clock tree as its base and about 60
       flops, while the part keeps 1.3's 60 um leaves (1,851 buffers of
       13.7 um2) and the block bit alone widens 58 flops in 16-deep arrays
       with their read muxes. Corrected, the additions are 17,000 to 19,000
       um2, and 398 rows would pass the die area goal.
     - medium
     - The plan's table gives 5,100 um2 of clock buffers and 6,200 um2 of
       flops and muxes, states that the row count has no slack, stops the
       layout if synthesis grows by more than about 12,000 um2, and names
       the 90 um leaves as the planned recovery.
     - synthesized cell area beside 1.4's; utilization check of the release
       run
   * - G3
     - The exit sequence left ``scan_en`` out. It reaches every scan flop
       without ``test_mode``, so a tester that keeps it high through the
       reset release shifts chain contents into the NAND PHY's registers
       before the first command.
     - medium
     - The sequence starts by pulling ``scan_en`` low, and the port table
       says that ``scan_en`` is low whenever ``test_mode`` is low.
     - the new part's ``reset_pad`` run on the RTL and the netlists
   * - G4
     - The plan gave the die as 2,220.7 um high and 9,073,800 um2, while only
       an unrounded 2,220.66 um keeps the goal (the limits' "about 2,221 um"
       gives 9,075,006 um2).
     - low
     - The plan states that the die is exactly 720 + 397 x 3.78 = 2,220.66
       um high with the first part's outline rules, 9,073,617 um2.
     - die area of the release run
   * - G5
     - The plan described the transport stages as carrying a reread back to
       the sequencer, while the stages that the retry slack check times run
       from the tracker's bank request to the bank pin flops and from the
       bank output flops back to the tracker.
     - low
     - The plan names the two legs as the check times them, with r20's
       slack of each.
     - retry slack check of the release run
   * - G6
     - The plan named one IR run, while every release since 1.5 reports IR
       at both corners.
     - low
     - The release target runs power and IR at the slow and fast corners
       beside sign-off.
     - the release run's IR runs

Releases 1.4.1 to 1.6.1 SDR turn-round and trained taps
-------------------------------------------------------

Releases 1.4.1, 1.5.1 and 1.6.1 mend the SDR turn-round in the NAND bus
engine (``eco/sdr_rtl.patch``) and are signed off at the write taps that
training picks on each layout. The rows below were found by the change's
own checks and runs and by reasoning about the change; no separate reading
was made. The release run r23 holds the measurements.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - finding
     - severity
     - response
     - evidence
   * - T1
     - The first form of the mend loaded the engine's wait counter, which on
       1.3's netlist needs an OR into three bits and a gate into five more,
       about seventeen spares.
     - low
     - The mend sends the engine to its wait state with the count at 7. It
       has the same bus timing, and on 1.3's netlist it is an OR into three
       state and three count bits, eight spares.
     - SDR run of the NAND unit testbench (220 and 280 ns);
       ``edge_points.txt``
   * - T2
     - The router moved the wires of 49 nets beside the touched ones in the
       NAND PHY's rows, and the ECO stage's changed region held only the
       touched nets, so the fill of the changed region refused the layout.
     - medium
     - The ECO stage takes the old and new outline of every wire that
       differs into the region and lists those nets.
     - fill and mask list of r23
   * - T3
     - The patch moves synthesis's cell choices at the pads, and the write
       group stage refused the square and double-density tables.
     - low
     - Both tables were written again by their generator. They stay tied to
       synthesis's names and masters (README, weaknesses).
     - write group stage of r23
   * - T4
     - The constraints tell the layouts trained to slow tap 3 from those
       trained to tap 2 by their spare cells. A later layout with spares
       whose slow window trains elsewhere would still be timed at tap 3.
     - medium
     - ``checks/strobe_window.py`` fails where the constraints time another
       tap than training picks, shown on a bad session log.
     - strobe windows of 1.3, 1.4.1, 1.5.1 and 1.6.1 in r23; self-test
   * - T5
     - A ``rst_n`` during an SDR data output raises CE_n and RE_n at once and
       resets the engine with its wait, so the RESET that follows drives DQ
       no sooner than 150 ns and lowers WE_n no sooner than 210 ns after
       them, whatever the length of the pulse, not 220 and 280 ns.
     - low
     - None in the design: ONFI's tCHZ (100 ns) and tRHW (200 ns) hold.
       nand "Bus timing" gives the figures; listed in the README's
       weaknesses; not simulated.
     - cycle count of the reset synchronizer and the first RESET; pad delays
       of r27
   * - T6
     - The wait follows every SDR data output, so a data output that follows
       another on the same die starts 140 ns later, and ``idle`` stays low for
       seven more cycles, which delays a port A hold or a BIST start by as
       much.
     - low
     - NV-DDR is unchanged and carries the workload figure; SDR has no rate
       target.
     - NV-DDR stream of the NAND unit testbench (1,260 core cycles)
   * - T7
     - The NAND unit testbench takes the first package's command format and
       does not build on the double-density sources.
     - low
     - ``make dd-tests`` compares the double-density bus engine with 1.4.1's
       byte for byte and runs the testbench on the twice-patched sources.
     - ``make dd-tests``
