r19: release run of 1.3, spare cells
====================================

``make spare-signoff SIGNOFF_FLAGS=--record`` ran once in a clean checkout of
commit 8c36f9c, with sign-off 1.6d. It rebuilt release 1.1's layout and the
walk ECO on it (release 1.2, the frozen start of 1.3) beside release 1.3's
layout, built 1.3's views, ran the metal-only rehearsal and its frozen and
equivalence checks, signed off ``oatmeal-spare`` and ran the project's own
checks on 1.3's layout. It ended with exit status 0 and took 1 h 57 min
(15:03:09 to 17:00:37 on 2026-12-21): 1.3's layout 37 min (27 of them in the
density fill) beside 1.1's layout and the ECO (51 min), the views, the
rehearsal and its sign-off 4 min, the sign-off run 49 min on 8 jobs and the
own checks 13 min (8 of them in the walk runs on the two netlists). Every flow stage runs on 4 threads. A CI run in a fresh
clone shared the machine during the first minutes, so the times are wall
times under that load.

A first start of this run, at 14:52 from commit c0b3b54, was stopped by hand
after 10 minutes, during 1.3's clock tree stage, because the spare picture's
script of that commit wrote no image and did not fail. Commit 8c36f9c fixed
the script, and the run was started again from a new clean checkout.

::

    SIGNOFF OPEN oatmeal-spare (not signed off): 28 passed; open: electrical, sdc; not applicable: rebuilt, levels, faults, record

The two open items failed only on the pending rows that 1.1 and 1.2 carry:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-15.09, -11.09] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

The ``tool:`` row reads [-15.09, -11.09] ns on 1.3's layout, against
[-15.32, -11.32] ns on 1.1's and 1.2's, since the write strobe's latency
differs (below). The rehearsal's partial run:

::

    PASS  equiv        6 of 6 items passed, 64 s
    PASS  frozen       6 of 6 items passed, 126 s
    SIGNOFF PARTIAL oatmeal-spare-rehearsal (not signed off): 2 passed

Layouts
-------

===========================  =============================================  =================
layout                       final DEF sha1                                 same as
===========================  =============================================  =================
1.1 (``build/flow``)         ``3ffe4d3d4bb2e7058ebdad158bf0fc71197160a6``   r16 and r18
1.2 (``build/walk/flow``)    ``dd11002f9adbd4203800a82a6b267c71c7750ffd``   r18
1.3 (``build/spare/flow``)   ``18de900c639dd28ef98e51cf4b25cb471174f395``   development build
===========================  =============================================  =================

The scripts and settings of 1.1 changed before this commit (the spare
settings in ``flow/config.tcl``, the start stage of global placement and the
scan stitcher's skip of ``spare_`` flops). None of them acts on 1.1's build,
and the rebuilt DEFs of 1.1 and 1.2 have r16's and r18's checksums. 1.3's
synthesized netlist is byte for byte 1.2's.

Spare stage
-----------

::

    spare: island of 23 cells, 24.48 x 11.34 um, 40 inputs tied low and 1 high
    spare: 499 places of 326 rows hold an island
    spare: 84 lattice islands, 7 more around the walk's registers, 0 s
    spare: 10 islands filled in, every row sample within 173.0 um of an island, 1 s
    spare: 101 islands, 2323 cells, 27305 um2

The channels of the buffer row carry partial placement blockages, and the
placement check takes a fixed cell under one for a fault (DPL-0033 stopped
the first development build at detailed placement with 115 such cells), so
the stage keeps islands out of them. The buffer row's lattice points then
moved into the I/O strip, which holds 26 islands, and the fill-in added 10,
against the plan's first count of about 94. Global routing, which runs with
congestion allowed, reported 753 congested gcells (737 on the rebuilt 1.1
layout), and the detailed router left no marker, so the index gives no
overflow figure.

Spare check
-----------

``checks/spare_check.py`` on the final DEF, shortened:

::

    101 of 101 islands hold exactly the mix: ok
    4141 of 4141 spare inputs on a tie cell of their island (low, or high for sg13g2_sdfrbp_1/RESET_B): ok
    0 spare outputs connected: ok
    every tie cell drives at most 8 inputs of its own island: ok
    54324 standard cells, the farthest from a whole island 191.8 um (at most 200): _36229_ at (869.8, 693.6): ok
    poorest walk register u_core.u_track.decide_walk[0]$_DFFE_PN0P_: 64 gates and 4 flip-flops within 300 um (at least 40 and 4), islands 56, 67, 77, 88: ok
    322 tracker registers, centroid (1533.1, 1296.0): 112 gates and 7 flip-flops within 300 um
    52.80% (at most 53%): ok
    SPARE PASS

The farthest cell stands at the top edge of the buffer row, between two
channels that hold no island. The self-test then took island 47, the one
nearest the core's centre, out of a copy of the final DEF, and the check
failed as it must:

::

    spare selftest: layout_one_removed fails, as it must: 54301 standard cells, the farthest from a whole island 269.5 um (at most 200): u_core.u_syn.u_read_queue.entries[1][30]$_DFFE_PP_ at (2062.3, 958.2): FAULT

Rehearsal
---------

``flow/spare_rehearsal.tcl`` took a copy of the final database, picked the
island nearest the register ring's flip-flops and the ring flip-flop nearest
it whose data pin a gate drives, and put the island's two inverters in
series before that pin:

::

    rehearsal: 0 s: inverters spare_35_inv_1_0 and spare_35_inv_1_1, 14.76 um from u_core.u_ring.chain\[56\]$_DFF_PN0_/D on _20637_, driven by _55991_
    rehearsal: 1 s: cut spare_35_tielo_4 from both inverters and joined them to _20637_
    rehearsal: 5 s: routed _20637_, spare_35_tielo_4, spare_35_rehearsal_0 and spare_35_rehearsal_1; 0 antenna violations
    rehearsal: 5 s: 0 cells added, removed, moved or changed

The router left no marker and no antenna violation, so no diode was needed.
Its frozen check kept ``base_layers``, ports, pins, pin order, outline and
clock tree, and passed with the equivalence check. The rehearsal was not
timed, and its DRC and LVS were not run; the ring runs at 100 ns.

Results
-------

=================================  ========================  ========================
figure                             r18 (1.2)                 r19 (1.3)
=================================  ========================  ========================
sign-off verdict                   OPEN, 28 passed           OPEN, 28 passed
open checks (pending rows)         electrical, sdc           electrical, sdc
frozen                             pass against 1.1          pass against 1.2
setup, slow / typical / fast, ns   +0.653 / +1.298 / +0.283  +0.502 / +1.463 / +0.373
hold, slow / typical / fast, ns    +0.354 / +0.197 / +0.096  +0.326 / +0.193 / +0.106
hold in scan shift, slow / fast    +0.133 / +0.097           +0.100 / +0.094
hold cells (census)                64                        60
synthesized cells                  43,961                    43,961
cell area, um2                     966,202                   986,767
utilization                        52.30%                    52.80%
wire length, m                     4.218                     4.185
power, typical, mW                 124.372                   124.175
gate-level simulation              24 of 24                  24 of 24
LVS, DRC                           26 of 26, pass            26 of 26, pass
coverage, lines / branches         97.6% / 94.8%             97.6% / 94.8%
mutants, all / control             90% / 85%                 90% / 85%
bench figure, BIST cycles          1,260 / 10,874            1,260 / 10,874
walk test sensings, rereads        8, 5                      8, 5
=================================  ========================  ========================

The slack figures of r18 come from ``signoff run signoff/oatmeal_walk.toml
--only slack`` (its own ``--out``) on the rebuilt 1.2 layout, whose DEF is
r18's, with the same sign-off version; they equal r18's record.

Setup at the slow corner is 0.151 ns below r18's, against the target of at
most 0.1 ns. The worst path in both the func and bist modes is the write data
``nand_io[6]`` against the write strobe (``nand_dqs_wr``) at the DQS pad:

===========================================  ========  ========
point of the path (func, slow corner)        1.2, ns   1.3, ns
===========================================  ========  ========
data at ``nand_io[6]``                       9.901     9.871
write delay line's last mux output           7.722     7.537
its load                                     56.9 fF   9.6 fF
strobe at the DQS bond pad                   12.607    12.404
slack                                        +0.659    +0.502
===========================================  ========  ========

The data arrive 0.03 ns sooner, but the strobe reaches the DQS pad 0.20 ns
sooner, because the write delay line's last multiplexer drives a shorter
wire. The strobe window check (``checks/strobe_window.py``) still finds
passing write taps at both corners, and the hold side of the same window
gains the time. Whether the islands moved that wire was not found. Every
other setup and hold figure is within 0.1 ns of r18's; the largest drop is
hold in scan shift at the slow corner, 0.033 ns. Setup at the typical and
fast corners gained 0.17 and 0.09 ns.

The project's own checks passed on 1.3's layout: the spare check and its
self-test, the views check, floorplan, scan shift through every chain of the
routed netlist (the 101 spare flops left out), the four-state reset
simulation of the patched RTL, SRAM slack, bonding order, the write strobe
windows and the walk runs ``walk``, ``walk_edge`` and ``retry`` on the
synthesized and the routed netlist (``tools/walk_gatesim.sh``, 8 sensings and
5 rereads in ``walk`` on both). The strobe windows pass at slow taps 2 and 3,
where r16 passed at taps 1 and 2, because the strobe arrives sooner, and at
fast taps 8 to 15 as before. The hold census counts 60 hold cells (50 on
register data pins, 43 of them on the sequencer's paths on clk_nand, and 10 on
scan inputs), against at most 128.

Not run: sign-off's ``--release`` bars, because two items are open; the IR
corner runs of r16.
