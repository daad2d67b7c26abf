r20: release run of 1.4, the edge ECO
=====================================

``make edge-signoff SIGNOFF_FLAGS=--record`` ran once in a clean checkout of
commit 14dee13, with sign-off 1.6d. It rebuilt release 1.3's layout (the
frozen start of 1.4), applied the four patches, synthesized the twice-patched
RTL, checked the netlist change against it, bound the gates to spares, ran
the ECO stage, the final stage, the stream with 1.3's seal ring, the fill of
the changed region, the mask list and the picture, built 1.4's views, signed
off ``oatmeal-edge`` and ran the project's own checks. It ended with exit status 0 and took 2 h 6 min
(18:59:00 to 21:05:18 on 2026-12-21): 1.3's layout 36 min (26 of them in the
density fill), the ECO with its final stage, stream, fill, mask list and
picture 16 min (the ECO stage itself 58 s), the views 2 min, the sign-off run
60 min on 8 jobs and the own checks 14 min. Every flow stage runs on 4
threads. A CI run in a fresh clone shared the machine from 19:33 to 19:49, so
the times are wall times under that load.

::

    SIGNOFF OPEN oatmeal-edge (not signed off): 28 passed; open: electrical, sdc; not applicable: rebuilt, levels, faults, record

The two open items failed only on the pending rows that 1.1, 1.2 and 1.3
carry:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-15.09, -11.09] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

The ``tool:`` row was tried again with this run and reads [-15.09, -11.09] ns,
as on 1.3's layout in r19.

Start
-----

1.3's rebuilt final DEF has r19's checksum, so the ECO starts from the
released layout, and the netlist names of ``eco/edge_gates.txt`` hold:

::

    18de900c639dd28ef98e51cf4b25cb471174f395  build/spare/flow/final.def
    edge_points: 61 registers differ
    edge_points: 0 registers differ

``flow/edge_points.py`` compared the tracker's 322 registers between 1.3's
routed netlist and the synthesized 1.4 RTL on 4,096 biased random vectors:
61 differ as built, none with the change applied.

ECO stage
---------

::

    edge_bind: 21 gates on 5 islands: spare_46 spare_56 spare_57 spare_85 spare_88
    edge_bind: new nets 21, 4496 um of estimated wire, longest 508 um
    edge_eco: 0 s: 21 gates bound to spares, 13 pins to move
    edge_eco: 22 s: joined the spares: 47 nets touched
    edge_eco: 29 s: routed 47 nets, 0 antenna violations
    edge_eco: 29 s: 0 cells added, removed, moved or changed
    edge_eco: 32 s: 0 router markers, 0 wiring faults
    edge_eco: 58 s: done

The router needed no antenna cure. The stage's own timing, on the nominal
extraction scaled for each corner with the NAND windows excluded:

========================  =========================  =========================
scene                     before: worst, tracker     after: worst, tracker
========================  =========================  =========================
func, slow, setup         +1.248, +2.19              +0.605, +0.61
func, fast, setup         +0.361, +5.82              +0.361, +5.42
func, slow, hold          +0.321, +0.69              +0.321, +0.69
func, fast, hold          +0.103, +0.25              +0.103, +0.25
scan shift, fast, hold    +0.105                     +0.105
========================  =========================  =========================

The tracker's worst setup path runs from ``tag_page[0]`` through the walk
entry's saturation and the new skip into ``decide_walk[2]``. Fill was drawn
again in one merged region of 162,431 um2 (the boxes of the used spares and
the rerouted wires grown by 5 um); the fill step found the die, the seal
ring, every instance outline, TopMetal1 and TopMetal2 equal to 1.3's, and
Metal1 to Metal5 equal outside the region.

Mask list
---------

``checks/mask_list.py`` on 1.3's and 1.4's final GDS:

::

    Metal2.drawing          10/0         180 shapes          113.554 um2  allowed
    Metal2.filler           10/22         86 shapes          209.706 um2  allowed
    Via1.drawing            19/0          50 shapes            1.507 um2  allowed
    Via2.drawing            29/0         184 shapes            6.517 um2  allowed
    Metal3.drawing          30/0         146 shapes          329.661 um2  allowed
    Metal3.filler           30/22        258 shapes          660.480 um2  allowed
    Via3.drawing            49/0         119 shapes            4.296 um2  allowed
    Metal4.drawing          50/0         125 shapes          840.385 um2  allowed
    Metal4.filler           50/22       1057 shapes         2705.920 um2  allowed
    Via4.drawing            66/0         135 shapes            4.873 um2  allowed
    Metal5.drawing          67/0          64 shapes         1139.459 um2  allowed
    Metal5.filler           67/22       1194 shapes         3056.640 um2  allowed
    MASK LIST PASS: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 changed

The same check failed on release 1.2's and 1.3's final GDS (r18's and r19's
rebuilds, run by hand before this run, 10 min 23 s), as a new layout must:

::

    MASK LIST FAIL: Activ.drawing 1/0, Activ.filler 1/22, GatPoly.drawing 5/0, GatPoly.filler 5/22, Cont.drawing 6/0, pSD.drawing 14/0, NWell.drawing 31/0, Recog.diode 99/31 changed outside the metal and via masks

Results
-------

=================================  ========================  ========================
figure                             r19 (1.3)                 r20 (1.4)
=================================  ========================  ========================
sign-off verdict                   OPEN, 28 passed           OPEN, 28 passed
open checks (pending rows)         electrical, sdc           electrical, sdc
frozen                             pass against 1.2          pass against 1.3, with
                                                             ``base_layers`` and
                                                             ``clock_tree`` (0 changes)
equivalence                        8,495 registers           8,495 registers, against
                                                             the twice-patched RTL
setup, slow / typical / fast, ns   +0.502 / +1.463 / +0.373  +0.502 / +1.463 / +0.373
tracker's worst setup, slow, ns    above +2                  +0.579 (``decide_walk[2]``)
hold, slow / typical / fast, ns    +0.326 / +0.193 / +0.106  +0.326 / +0.193 / +0.106
hold in scan shift, slow / fast    +0.100 / +0.094           +0.100 / +0.094
hold cells (census)                60                        60
synthesized cells                  43,961                    44,245
cell area, um2                     986,767                   986,767
utilization                        52.80%                    52.80%
wire length, m                     4.185                     4.191
power, typical, mW                 124.175                   124.177
gate-level simulation              24 of 24                  24 of 24
LVS, DRC                           26 of 26, pass            26 of 26, pass
coverage, lines / branches         97.6% / 94.8%             97.6% / 94.7%
mutants, all / control             90% / 85%                 90% / 85%
bench figure, BIST cycles          1,260 / 10,874            1,260 / 10,874
walk test sensings, rereads        8, 5                      8, 5
=================================  ========================  ========================

Every setup and hold figure equals r19's, and typical power rose by
0.002 mW, so the targets of no more than 0.1 ns below r19 and 1% above its
power hold. The cell area is the same, because the used spares were placed
in 1.3. The synthesized cells are those of the twice-patched RTL, which
``files.synth`` names. Branch coverage lost 0.1 point: sign-off's twelve runs
never take the tracker's new step away (the ``walk_away`` branch of
``thr_track``) nor, as before, the saturation branches of the walk, next and
heavy offsets. The directed cases and ``walk_edge`` take them.

The project's own checks passed on 1.4's layout:

::

    spares: 21 spares in use, from build/edge/flow/edge_changes.txt
      96 of 101 islands hold the whole mix unused
      4098 of 4098 spare inputs on a tie cell of their island (low, or high for sg13g2_sdfrbp_1/RESET_B): ok
      21 used spares, every input driven by the logic and every output loaded: ok
      54324 standard cells, the farthest from a whole island 350.2 um (at most 200): u_core.u_dec.entry_has_buffer[15]$_DFFE_PN0P_ at (1632.7, 1128.3): reported
      poorest walk register u_core.u_track.decide_walk[0]$_DFFE_PN0P_: 32 gates and 2 flip-flops within 300 um (at least 40 and 4), islands 67, 77: reported
      52.80% (at most 53%): ok
    SPARE PASS
    hold cells of build/edge/flow/final.odb: 60

The reach figures count whole islands only and are reported, not judged,
after a change; the five islands that gave a gate still hold 59 unused
gates and their flip-flops. The views check, floorplan, scan shift through
every chain of the routed netlist, the four-state reset simulation of the
twice-patched RTL, SRAM slack, bonding order and the write strobe windows
passed as well. The directed tracker cases passed on the twice-patched RTL
(34 of 34, ``WALK_RULE=edge``), and the bench runs ``walk_edge``, ``walk``
and ``retry`` passed on the RTL, the synthesized netlist and the routed
netlist (``tools/walk_gatesim.sh``), with 46 sensings in ``walk_edge`` on
each, where 1.2's expectations count 38.

Six of 1.2's thirteen directed tracker cases take new expectations under
``EDGE_RULE``, each as the rule gives it, and the other seven keep 1.2's:

==========================================  ======================  =============================
case                                        1.2                     1.4, and why
==========================================  ======================  =============================
b: +31, every decode failed, limit 5        31 30 31 29 31 28       31 30 29 28 27 26, beyond the
                                                                    edge skipped
c: -32, ``d = -1``, limit 4                 -32 -31 -32 -30 -32     -32 -31 -30 -29 -28, the same
e: +31, limit 2                             31 30 31                31 30 29, the same
f: +31, limit 15, wrap                      31 30 31 29 ... 31 23   31 30 ... 23, 30 ... 24: two
                                                                    entries a decode, so it wraps
                                                                    sooner
g: heavy at +31 stepping up                 31 31 30                31, ``FINAL`` at once (W9)
h: record +5 after a skip at +31            31 5 31 29              31 5 29 28, +33 skipped
==========================================  ======================  =============================

Not run: sign-off's ``--release`` bars, because two items are open; the IR
corner runs of r16; the directed tracker cases on the netlists, whose
sequences the bench's ``walk_edge`` holds.

Write strobe of r19
-------------------

``checks/strobe_route.tcl`` read 1.2's and 1.3's final databases (the
rebuilds with r18's and r19's DEF checksums, outside this run):

::

    line: 24 cells in (1585.44, 415.80) to (1640.16, 442.26), 54.72 x 26.46 um, centre (1612.80, 429.03)
    route: _00642_ 417.38 um (Metal2 0.32, Metal4 0.42, Metal5 416.64), 8 vias
    strobe: pad u_pad_nand_dqs.u_cell sg13g2_IOPadInOut16mA at (960.00, 140.00), driven by _36192_ sg13g2_and2_1 at (1189.68, 689.85), 683.94 um from the line's centre
    near line: nearest islands none
    compare: line centre there (1178.88, 408.24), here 433.92, 20.79 um from it, each cell 449.58 to 486.42 um from its place there

That is 1.2's reading. In 1.3 the line's centre is at (1178.9, 408.2), its
last mux net is 31.0 um long (28.3 on Metal5, 8 vias), and the nearest island
(``spare_13``) stands 44 um from the line. Every cell of the line moved 450 to
486 um west in 1.3, beside the strobe's clock gate, so the mux's wire to the
gate became short; no island stands where 1.2 had the line or its wire. The
islands moved it only by changing the placer's start, and nothing holds the
line in place. The plan says what the next base layout must do.

Development runs
----------------

Before the release commit the stage ran in the working tree on the same 1.3
database with three other mappings of the change. Two built their own
``tag_current`` plus or minus one and six muxes ahead of ``hold_target``
(42 gates on ten islands): the stage read -1.15 ns and, with a ``buf_4`` on
the direction, -1.52 ns at the slow corner, because the chain's gates hopped
between islands 170 to 340 um apart. The third reused the heavy branch but
gated the next entry's select after it (+0.50 ns). A 22-gate form of the
released mapping read +0.747 ns, and its development sign-off (without
``--record``) passed every check but electrical and record: the failed flag's
register drove nine loads, one over the library's limit, which the released
mapping fixes. That sign-off's equivalence, RTL, frozen, DRC, LVS and
gate-level simulation passed on the 22-gate form.
