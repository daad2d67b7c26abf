r21: release run of 1.5, the square die
=======================================

``make square-signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit c798044, with sign-off 1.6d. It made the patched sources, rebuilt
release 1.3's layout and 1.4's ECO beside the square part's layout, built the
square part's views, signed off ``oatmeal-square`` with the power and IR runs
of the slow and fast corners beside it, and ran the project's own checks. It
ended with exit status 0 and took 1 h 50 min (01:09:27 to 02:59:00 on
2026-12-22): the two layouts side by side 44 min (the square part's density
fill 25 min of them), the views 6 min, the sign-off run 46 min on 8 jobs
with the power and IR runs beside it, and the own checks 13 min. Every flow stage runs on 4 threads. A CI run in a fresh clone
shared the machine from 01:10 to 01:27.

::

    SIGNOFF OPEN oatmeal-square (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

The two open items failed only on the rows that 1.1 to 1.4 carry, with this
layout's own figures:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-14.12, -10.12] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

Two earlier starts did not finish. The first, at 00:05 from commit 56edbac,
was stopped by hand at 01:08 as its sign-off began: a measure of the Metal3
windows of the same layout with that commit's fill had found 23.96% in the
800 um window at (1,200, 1,200) um, under M3Fil.h's 25% (see "Density
fill"). Commit fc65c91 changed the square part's Metal3 fill, and the second
start, at 01:09 from fc65c91, was stopped after 20 s so that c798044 could
run the power and IR corners beside the sign-off run instead of after the own
checks. Five lines of the second start's synthesis, which failed once its
folder was removed, stand at the head of this run's log. The first start had
rebuilt 1.3's and 1.4's final DEFs with the checksums below.

Layouts
-------

===============================  =============================================  ======================
layout                           final DEF sha1                                 same as
===============================  =============================================  ======================
1.3 (``build/spare/flow``)       ``18de900c639dd28ef98e51cf4b25cb471174f395``   r19 and r20
1.4 (``build/edge/flow``)        ``e4afaa0d310229fe0a89d5c9325dcd605803669e``   r20
1.5 (``build/square/flow``)      ``7003bbd2b0972669488972b4fc054c4668c95b25``   the development build
===============================  =============================================  ======================

The scripts of the first part gained the package file's hook, the pad table
path of the floorplan, the write group's do-not-touch flops in scan
stitching, the spare stage's rule for fixed cells and the density fill's
strip layers. None of them acts on the first part's build: 1.3's and 1.4's
final DEFs have r19's and r20's checksums, and the netlist change of 1.4
again matched the synthesized RTL (``edge_points: 0 registers differ``). The
square part's synthesized netlist is byte for byte 1.4's (``build/edge/flow``).

Floorplan and write group
-------------------------

::

    floorplan: 4 buffers and 4 history banks from the package's table
    floorplan: 276 NAND PHY cells in the I/O strip
    write group: 31 cells fixed at nand_dqs and 8 at the DQ pads
    write group: nand_dqs cells from (1079.04, 362.88) to (1157.76, 374.22) um
    spare: 39 fixed cells kept clear
    spare: 108 islands, 2484 cells, 29197 um2

The floorplan check holds each macro to the package's table and the write
group to its own: every one of the 39 cells stands fixed at its place.

Clock trees and SRAM clock offsets
----------------------------------

With 90 um leaves (``flow/package_square.tcl``) the clk_core tree has 1,599
buffers in 19 levels for its 8,496 sinks. The SRAM clock pins arrive 1.46 to
1.86 ns ahead of their pin flops at the slow corner and 0.57 to 0.72 ns at
the fast corner, in every port and mode (``doc/square_sram_clock_offsets.inc``,
from ``make sram-table``). The fast corner's least offset is 0.03 ns under
the plan's aim of 0.6 ns and above its floor of 0.52 ns with the flow's
margin, and every SRAM hold check passes. The hold census counts 110 hold
cells (at most 128), 44 of them on register data pins behind the
sequencer's clk_nand paths and 54 on the SRAM pins' address and BIST paths.

Results
-------

=================================  ===============================  ===============================
figure                             r20 (1.4)                        r21 (1.5)
=================================  ===============================  ===============================
sign-off verdict                   OPEN, 28 passed                  OPEN, 27 passed
open checks (pending rows)         electrical, sdc                  electrical, sdc
die area                           7,992,625 um2                    7,650,755 um2
utilization                        52.80%                           52.40%
setup, slow / typical / fast, ns   +0.502 / +1.463 / +0.373         +0.405 / +1.333 / +0.303
hold, slow / typical / fast, ns    +0.326 / +0.193 / +0.106         +0.255 / +0.140 / +0.103
hold in scan shift, slow / fast    +0.100 / +0.094                  +0.074 / +0.095
worst SRAM setup, slow             +2.24 (r16)                      +2.26
power, typical / slow / fast, mW   124.177 / n/a / n/a              123.436 / 99.31 / 151.19
clock tree power, typical          14.44 mW                         13.92 mW
static IR drop, typical            0.45%                            0.27% (slow 0.27, fast 0.27)
signal wire length                 4,191,472 um                     3,779,037 um (-9.8%)
clk_core arrival, slow, func       3.26 ns                          3.17 ns
clock skew figure                  1.27 ns                          1.45 ns
retry transport slack, out / back  +3.158 / +3.463 ns               +4.820 / +4.883 ns
hold cells (census)                60                               110
strobe taps, slow / fast           2 to 3 / 8 to 15 (r19)           2 to 4 / 8 to 15
spare reach, farthest cell         191.8 um (r19)                   188.0 um
poorest walk register              64 gates, 4 flip-flops (r19)     64 gates, 4 flip-flops
gate-level simulation              24 of 24                         24 of 24
LVS, DRC                           26 of 26, pass                   26 of 26, pass
coverage, mutants                  97.6 / 94.7%; 90 / 85%           97.6 / 94.7%; 90 / 85%
bench figure, BIST cycles          1,260 and 10,874                 1,260 and 10,874
=================================  ===============================  ===============================

The sign-off counts 27 checks passed where r20 counted 28, because the
square part freezes nothing (``frozen`` is not applicable). Setup is 0.10 ns
lower at the slow corner: the worst path is again the write data against the
write strobe (``nand_io[5]``, +0.40 ns), whose strobe now runs from the fixed
write group at the DQS pad. Hold in scan shift at the slow corner is 0.03 ns
lower. The hold census grew from 60 to 110 cells, most of them on the
sequencer's paths into the register data pins of the NAND side, which now
reach the bottom strip from a clk_nand tree that enters on the left edge. The
retry path's transport stages gained 1.4 to 1.7 ns. The wire length
is 9.8% shorter and typical power 0.741 mW lower than 1.4's.

The project's own checks all passed: the spare check, the floorplan check
with the package's macro places and the write group's table, the bonding
order of the square part on the final DEF and GDS, the scan shift
simulation (chains of 2,121 to 2,122 flops), the SRAM slack (at least
+2.26 ns against the 0.4 ns target), the strobe windows, the directed edge
cases (34 of 34) and the bench's ``walk_edge``, ``walk`` and ``retry`` on the
RTL, the synthesized and the routed netlist, the SRAM clock table, the hold
census and the retry slack. The views check passed on the square part's
views.

Density fill
------------

The worst Metal3 window of the released GDS, measured as M3Fil.h measures
it, is at (1,200, 1,200) um: 23.96% with the first part's fill and its
Metal3 strips, and 34.6% with the square part's passes of 5 x 1 um strips,
2 x 1 um strips and 1 um squares, each free area on a grid of its own. The
fullest window has 61.6% (at most 75%). The fill log:

::

    fill: Metal3 639192 boxes, density 54.2% after 1430 s

DRC passed with the density rules.

Development runs
----------------

Four development layouts of the square part led to this release, each laid
out in full and read at placement, routing and sign-off:

=============================  ============================================================
layout                         what it showed
=============================  ============================================================
without the write group,       sign-off passed but for the two rows; typical power
60 um clock leaves             124.26 mW, above 1.4's; the slow strobe window passed at
                               tap 2 alone
with the write group,          slow strobe taps 2 to 4; power 124.30 mW, the clk_core tree
60 um clock leaves             with 2,011 buffers in 22 levels against 1.3's 1,844 in 20;
                               gate-level simulation failed ``reset_pad`` seed 3 (below);
                               DRC failed M3Fil.h at 23.9%
90 um clock leaves             1,599 tree buffers in 19 levels, power 123.44 mW, slack,
                               clocks and gate-level simulation 24 of 24 passed; this is
                               the released layout
900 um between tree buffers    1,924 tree buffers, judged at the tree and not carried on
=============================  ============================================================

The failed gate-level run of the second layout leaves test mode with
random scan contents and drops ``test_mode`` and ``rst_n`` at the same
instant. In the zero-delay simulation the DQS pad's output enable then
followed a scanned 1 for a moment before the reset reached it, and the NAND
model saw a DQS edge with no set-up. Whether that happens depends on which
flops the last shifted bits land in, and so on the chain order of the
layout: the released layout passes all 24 runs. It is listed as a weakness.
