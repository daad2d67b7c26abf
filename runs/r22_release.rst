r22: release run of 1.6, the double-density part
================================================

``make dd-signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
027834a, with sign-off 1.6d. It made the patched sources, rebuilt release
1.3's layout and 1.4's ECO and release 1.5's layout beside the
double-density part's layout, built the part's views, signed off
``oatmeal-dd`` with the power and IR runs of the slow and fast corners beside
it, and ran the project's own checks and the new tests on the three
netlists. It ended with exit status 0 and took 50 min 7 s (13:07:01 to
13:57:08 on 2026-12-22): the layouts side by side 15 min (the
double-density part's density fill 9 min of them), the views 3 min, the
sign-off run 27 min on 8 jobs with the power and IR runs beside it, and the
own checks and tests 6 min. Every flow stage runs on 4 threads. Nothing else
ran on the machine.

::

    SIGNOFF OPEN oatmeal-dd (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

The two open items failed only on the rows that 1.1 to 1.5 carry, with this
layout's own figures:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-14.54, -10.54] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

Two earlier starts did not finish, and their folders were lost. The first,
from commit b829729, was ended by a stop of the machine before its sign-off;
its layout had been built before the Metal1 fill change (see "Density
fill"). The second, from this commit at 11:47 the same day, was cut off by a
restart of the environment before it ended. This run rebuilt everything
from a clean checkout.

Layouts
-------

===============================  =============================================  ======================
layout                           final DEF sha1                                 same as
===============================  =============================================  ======================
1.3 (``build/spare/flow``)       ``18de900c639dd28ef98e51cf4b25cb471174f395``   r19, r20 and r21
1.4 (``build/edge/flow``)        ``e4afaa0d310229fe0a89d5c9325dcd605803669e``   r20 and r21
1.5 (``build/square/flow``)      ``7003bbd2b0972669488972b4fc054c4668c95b25``   r21
1.6 (``build/dd/flow``)          ``737da7168f28630ff73ccf8fd20dbce132dff555``   the development build
===============================  =============================================  ======================

The first part's scripts gained the package file of the double-density part
(``flow/package_dd.tcl``), the floorplan's end channels for a first-package
table and the fill's Metal1 strips. None of them acts on the earlier parts'
builds: 1.3's, 1.4's and 1.5's final DEFs keep their checksums, and 1.4's
netlist change again matched the synthesized RTL (``edge_points: 0
registers differ``) and passed its mask list. The double-density part's
synthesis of the thrice-patched RTL gave 44,497 cells, 8,588 of them
registers, against 1.4's 44,069.

Floorplan and write group
-------------------------

::

    floorplan: design oatmeal_chip, die 4086.00 x 2220.66 um, core (360.00, 362.88) to (3725.76, 1859.76)
    utilization 52.77%, target 53.0% +- 2.0: ok
    4 RM_IHPSG13_2P_512x32_c2_bm_bist against 4 places: ok
    write group (39 cells in flow/write_group_dd.tsv):
    spares: 120 of 120 islands hold exactly the mix: ok

The floorplan check holds the buffers and banks to the package's table in
the first part's bands and the write group to its own table. The bonding
order check finds the first part's 43 bottom pads at their places on the
final DEF and GDS.

Clock trees and SRAM clock offsets
----------------------------------

The clk_core tree has 1,938 buffers in 19 levels for its 8,599 sinks. The
SRAM clock pins arrive 1.38 to 1.77 ns ahead of their pin flops at the slow
corner and 0.54 to 0.68 ns at the fast corner, in every port and mode
(``doc/dd_sram_clock_offsets.inc``, from ``make sram-table``). The fast
corner's least offset, at buffer 2's port B, is 0.06 ns under the plan's aim
of 0.6 ns and above its floor of 0.52 ns with the flow's margin, and every
SRAM hold check passes. The hold census counts 23 hold cells (at most 128),
13 on scan inputs and 10 on register data pins, 8 of them behind the
sequencer's clk_nand paths.

Results
-------

=================================  ===============================  ===============================
figure                             r20 (1.4)                        r22 (1.6)
=================================  ===============================  ===============================
sign-off verdict                   OPEN, 28 passed                  OPEN, 27 passed
open checks (pending rows)         electrical, sdc                  electrical, sdc
die area                           7,992,625 um2                    9,073,617 um2 (+13.5%)
utilization                        52.80%                           52.77%
setup, slow / typical / fast, ns   +0.502 / +1.463 / +0.373         +0.227 / +1.317 / +0.345
hold, slow / typical / fast, ns    +0.326 / +0.193 / +0.106         +0.337 / +0.192 / +0.102
hold in scan shift, slow / fast    +0.100 / +0.094                  +0.180 / +0.124
worst SRAM setup, slow             +2.24 (r16)                      +1.43 (history bank outputs)
power, typical / slow / fast, mW   124.177 / n/a / n/a              124.954 / 100.67 / 153.10
clock tree power, typical          14.44 mW                         15.06 mW
static IR drop, typical            0.45%                            0.30% (slow 0.30, fast 0.30)
signal wire length                 4,191,472 um                     4,173,142 um (-0.4%)
clk_core arrival, slow, func       3.26 ns                          3.63 ns
clock skew figure                  1.27 ns                          1.45 ns
retry transport slack, out / back  +3.158 / +3.463 ns               +4.098 / +3.620 ns
hold cells (census)                60                               23
strobe taps, slow / fast           2 to 3 / 8 to 15 (r19)           2 to 4 / 9 to 15
spare reach, farthest cell         191.8 um (r19)                   192.1 um
poorest walk register              64 gates, 4 flip-flops (r19)     80 gates, 5 flip-flops
gate-level simulation              24 of 24                         24 of 24
LVS, DRC                           26 of 26, pass                   26 of 26, pass
coverage, mutants                  97.6 / 94.7%; 90 / 85%           97.6 / 94.7%; 86.7 / 85%
bench figure, BIST cycles          1,260 and 10,874                 1,260 and 11,386
=================================  ===============================  ===============================

The sign-off counts 27 checks passed where r20 counted 28, because the new
part freezes nothing (``frozen`` is not applicable). Setup at the slow corner
is 0.28 ns below 1.4's and 0.18 ns below 1.5's. The worst path is again the
write data against the write strobe:

::

    output_setup/func/slow_1p08V_125C: 0.22703 ns (at least 0), u_core.u_phy.dq_rise_q[6]$_DFFE_PN0P_/Q to nand_io[6]

The strobe now comes from the write group fixed at the first part's DQS pad,
and the slow window check passes at taps 2 to 4 with training at tap 3. The
worst register-to-register setup at the slow corner is +0.886 ns. The least
SRAM setup slack is on the history banks' outputs, whose macro has the
longer clock to output (7.27 ns against 6.42 ns), at +1.426 ns against the
0.4 ns target, as the plan expected (about 1.2 ns). The hold census fell from
60 to 23 cells. Typical power is 0.777 mW above 1.4's, of which the clock
tree takes 0.62 mW for its taller trunk. The retry path's transport stages
gained 0.9 and 0.2 ns, and BIST takes 11,386 cycles for the 1,024-word
marches and the longer sweep.

The project's own checks all passed: the spare check, the floorplan check
with the package's macro places and the write group's table, the bonding
order of the first part's bottom row on the final DEF and GDS, the scan
shift simulation (four chains of 2,147 flops), the SRAM slack, the strobe
windows, the SRAM clock table, the hold census, the retry slack and the
four-state reset simulation. The new tests passed: ``dd_block``,
``dd_sweep`` and ``dd_bist`` on the synthesized and the routed netlist,
``reset_pad`` with the stated test-mode exit on the routed netlist with
eight seeds, the directed edge cases (``walk_cases_failed 0``) and the
thrice-patched bench's ``dd_block``, ``dd_sweep``, ``dd_bist``,
``reset_pad``, ``walk_edge``, ``walk`` and ``retry`` on the RTL, and
``walk_edge``, ``walk`` and ``retry`` on both netlists. The views check
passed on the part's views.

Surviving mutants
-----------------

Sign-off's draw on the thrice-patched RTL leaves seven survivors: the six
of 1.1's draw (``bch_enc`` ``words_left``, ``thr_track`` ``idle``,
``u_phy.u_wr_sync``, ``bch_chien`` ``words_taken``, ``dec_ctrl``
``entry_rereads`` and ``bch_read_queue`` ``rd_addr``) and one new one, the
ring clock's test-mode input tied low:

::

    31,all,survived,,"clk_test_mux.sv:10: u_core.g_buf[0].u_buf.u_clk_a.u_gate_1.clk stuck at 0 at pin A1 of u_core.u_clkrst.u_mux_ring.u_mux"

No run of the chip testbench depends on the ring domain's clock in test
mode, so none sees it lost. After this run,
``tests/survivor_run.sh`` gained a directed test of the test-mode clock
selection (survivor 7), and the track and control benches gained the
double-density record geometry, so the script runs on the thrice-patched
RTL too. It was run on r22's sources after the release run; that result is
in the README, and the release run itself did not run it.

Density fill
------------

The worst windows of the development layout's GDS, measured as M1Fil.h and
M3Fil.h measure them, were 23.2% Metal1 at (800, 1,200) um and 24.3% Metal3
at (2,800, 1,200) um, under the rules' 25%. With the part's Metal1 strips
and the square part's Metal3 passes (commits f1cd0a1 and 027834a) the same
layout's least windows are 38.9% Metal1, 26.2% Metal2 and 34.2% Metal3. The
fill log of this run:

::

    fill: Metal1 574590 boxes, density 47.6% after 190 s
    fill: Metal3 771079 boxes, density 54.5% after 483 s

DRC passed with the density rules.

Development runs
----------------

The development build of the same commit's layout (the same final DEF)
signed off with 26 checks passed before the fill change, DRC failing on the
two density rules above.
