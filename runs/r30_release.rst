r30: the ring's TopMetal2 gap widened to 5 um, and 1.4.1, 1.5.1 and 1.6.1 signed off again
===========================================================================================

Every layout up to commit 2749f49 drew the core ring's two wires 10 um wide
and 3 um apart on both of its layers. On TopMetal2, the ring's north and
south sides, that breaks the kit's rule TM2.bR (the kit's layout rules,
section 5.25 TopMetal2): beside a TopMetal2 line wider than 5 um the space
is at least 5 um where the two run side by side for more than 50 um.
Sign-off's DRC passed every release with these wires. Commit 9fde03e has the
final stage narrow the outer wire's TopMetal2 sides to 8 um on their inner
side, and ``checks/wide_space.py`` measures the rule on each final GDS
among the own checks.

The old ring, measured
----------------------

A clean checkout of 2749f49 rebuilt release 1.3's layout (``make
spare-layout``) and the layouts of 1.5.1 and 1.6.1 (``make
square-layout-only dd-layout-only``) with the old ring, with the final DEF
checksums of r19 (``18de900c...``) and r23 (``f352651b...`` and
``a6cdd813...``). ``checks/wide_space.py`` on their final GDS:

::

    1.3:   TM2.bR at (2042.88, 345.38) um: space 3.00 um over about 3397.8 um
           TM2.bR at (2042.88, 1612.66) um: space 3.00 um over about 3397.8 um
    1.5.1: TM2.bR at (1383.36, 345.38) um: space 3.00 um over about 2078.7 um
           TM2.bR at (1383.36, 2421.58) um: space 3.00 um over about 2078.7 um
    1.6.1: TM2.bR at (2042.88, 345.38) um: space 3.00 um over about 3397.8 um
           TM2.bR at (2042.88, 1877.26) um: space 3.00 um over about 3397.8 um

Each marker is the gap between the ring's two TopMetal2 wires along one
side of the core. No pad stub, strap or via gives a marker. The same
settings drew the ring of every release from 1.0 on, the ECOs of 1.2, 1.4
and 1.4.1 route below TopMetal1, and the mask lists of 1.4 and 1.4.1 find
TopMetal2 unchanged, so each released layout carries two such markers;
those of 1.0, 1.1, 1.2, 1.4, 1.5 and 1.6 were not rebuilt and measured
here.

Three ways that were built and left
-----------------------------------

Each was built as 1.3's layout and compared with the old-ring rebuild, in
the final DEF's sections and with ``checks/mask_list.py`` on the final GDS.

* The gap widened to 5 um on both of the ring's layers in the grid stage:
  the ring-to-rail via stacks of the east and west sides moved, and global
  placement came out different in 42,320 of 46,528 cells.
* The gap widened to 5 um on TopMetal2 alone in the grid stage
  (``-spacings {3.0 5.0}``, commit 5923586): the final DEF had the same
  cells, pins, nets and vias, but the outer wire's TopVia2 vias stand 2 um
  further out, and the density fill keeps Activ and GatPoly 1.2 um clear of
  every via instance. The mask list found 158 GatPoly fill boxes changed
  (1,580 um2), with TopMetal1, TopVia2 and TopMetal2, so 1.4.1 would have
  needed a new GatPoly mask over 1.3's. The first start of this run, from
  c3c64d2, was stopped by hand for this after it had built the three
  layouts so, before its first sign-off.
* The outer wire narrowed to 8 um in the grid stage: the layout tool's
  repair steps move cells off the supply rails that sag most, and they
  moved 95 cells where the 10 um wire had them move 97; from the clock tree
  stage on 87 cells differed, and 721 in the final DEF.

The outer wire narrowed in the final stage, after routing (commit 9fde03e):
1.3's final DEF has the same cells, pins, nets and vias as r19's and differs
in the two ring boxes alone, the mask list finds only TopMetal2's drawn
shapes changed (96 shapes, 12,552.8 um2), and ``checks/wide_space.py``
finds no marker.

The release run
---------------

``make sdr-signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of
commit 9fde03e with sign-off 1.6d, from 05:37:34 to 08:12:31 on 2026-12-24
(2 h 35 min), and exited with status 0: the layouts side by side 21 min, the
views 4 min, each whole sign-off 30 to 35 min on 8 jobs with the power and
IR corners of 1.5.1 and 1.6.1 beside it, then 1.3's timing and strobe
windows, the own checks of the three parts one after another and the
double-density runs on its netlists. Every flow stage ran on 4 threads.

::

    SIGNOFF OPEN oatmeal-edge (not signed off): 28 passed; open: electrical, sdc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN oatmeal-square (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN oatmeal-dd (not signed off): 26 passed; open: parasitics, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL oatmeal-spare (not signed off): 6 passed; open: electrical, sdc; not run: lock, design, ...

The open items fail only on their rows: the ``host_data`` pad load
(1.029e+04 fF against 1e+04 at the slow corner), the ``tool:`` row of the
``nand_io`` output budget ([-15.67, -11.67] ns on 1.4.1, [-15.18, -11.18] ns
on 1.6.1, as in r24 and r23) and, on 1.6.1, the ``tool:`` row of
``spare_22_tielo_0``'s partial parasitics at every corner, as in r25.

Layouts
-------

=================================  =============================================  =============================
layout                             final DEF sha1                                 with the old ring boxes
=================================  =============================================  =============================
1.3 (``build/spare/flow``)         ``02e29bbaa4eb647c9e648c630ee30043a8c1677d``   r19's ``18de900c...``
1.4.1 (``build/edge/flow``)        ``7bb1ef95d1a8dc79595e91ab892c952221749530``   r24's ``19675343...``
1.5.1 (``build/square/flow``)      ``5a7f3e4bb9a4876bdab745c30312d22b9ef5fc84``   r23's ``f352651b...``
1.6.1 (``build/dd/flow``)          ``925f8589f9672bbac25a86252ba31220676d5734``   r23's ``a6cdd813...``
=================================  =============================================  =============================

The last column is the checksum of each final DEF with its SPECIALNETS
section replaced by the old-ring rebuild's: every cell, pin, net and via is
the earlier run's, and the two TopMetal2 ring boxes are the only
difference. The final GDS files have sha1 ``e6c69c56...`` (1.4.1),
``3193f3b2...`` (1.5.1) and ``8d7fd73f...`` (1.6.1). Each final stage log
says, for 1.3, 1.5.1 and 1.6.1:

::

    final: north TopMetal2 ring wire of VDD narrowed to 8.00 um, 5.00 um from that of VSS
    final: south TopMetal2 ring wire of VDD narrowed to 8.00 um, 5.00 um from that of VSS

and for 1.4.1, whose ECO starts from 1.3's final database, "already 5.00 um
apart". ``checks/mask_list.py`` against the old-ring rebuilds of 2749f49:

::

    1.3   against 1.3 (r19's DEF):    MASK LIST PASS: TopMetal2 changed (96 shapes, 12,552.8 um2)
    1.4.1 against 1.3 (r19's DEF):    MASK LIST PASS: Metal2, Metal3, Metal4, Metal5, TopMetal2, Via1, Via2, Via3, Via4 changed
    1.5.1 against 1.5.1 (r23's DEF):  MASK LIST PASS: TopMetal2 changed (61 shapes, 7,676.4 um2)
    1.6.1 against 1.6.1 (r23's DEF):  MASK LIST PASS: TopMetal2 changed (96 shapes, 12,552.8 um2)

1.4.1's list against 1.3 as r19 built it holds r24's Metal and Via rows
shape for shape and TopMetal2's 96 shapes (``doc/integration.rst``). The
run's own mask list of 1.4.1 against the rebuilt 1.3 passes with Metal2 to
Metal5 and Via1 to Via4, as in r24.

Figures
-------

Every figure that the three sign-offs wrote to ``runs/signoff.csv`` equals
the committed one (r23's for 1.5.1, r24's for 1.4.1 and r25's for 1.6.1):
the file was unchanged after the run. Among them setup +0.583, +0.906 and
+0.683 ns at the slow corner, and typical power 124.187, 124.368 and
123.701 mW, so 1.4.1's setup miss and 1.5.1's power miss stand as before.
The static IR drop, the one figure that reads the narrowed wire, worst of
VDD and VSS (VDD in brackets):

::

    1.4.1 typical:               0.447 % (0.273 %)           r24: 0.45 % (0.27 %)
    1.5.1 slow / typical / fast: 0.264 / 0.263 / 0.264 %      r23: 0.26 / 0.26 / 0.26 %
    1.6.1 slow / typical / fast: 0.295 / 0.295 / 0.297 %      r23: 0.29 / 0.29 / 0.29 %

r23's and r24's figures are written to two decimals only, so this run
cannot tell a change below that; every figure stays a tenth of the 3 %
limit.

1.3's timing group at tap 3 gives r23's figures: setup at the slow corner
+1.049 ns on ``nand_io[6]``, worst register path +1.295 ns, typical and fast
setup +1.463 and +0.373 ns.

Own checks
----------

The own checks of 1.4.1, 1.5.1 and 1.6.1 passed: spare check, floorplan
(with the write group on 1.5.1 and 1.6.1), bonding order on DEF and GDS,
the wide TopMetal2 space, scan shift, four-state reset, SRAM slack, strobe
windows with the constraints' taps, the SRAM clock table, the hold census,
the retry slack (1.5.1 out +3.446 / back +4.249 ns, 1.6.1 +2.709 / +3.354
ns), the directed cases, the NAND unit testbench and the walk runs on both
netlists, and the double-density runs on its netlists with ``reset_pad`` on
eight seeds. Each part's wide space check:

::

    wide space: build/edge/flow/final.gds, top cell oatmeal_chip, 199 TopMetal2 shapes, 179 wider than 5.0 um, read and checked in 4 s
    wide space: 0 markers of space under 5.0 um beside TopMetal2 wider than 5.0 um over more than 50.0 um
    wide space: PASS

with the same verdict on 1.5.1 and 1.6.1. ``make dd-parasitics``, run in
the same checkout after the run (08:30, exit 0), stands in for 1.6.1's
``tool:`` row as in r25:

::

    parasitics: 2164 drivers without parasitics, 0 with partial parasitics

The drivers without parasitics drive no load, as in r25. The check's self-test (``make
selftest``, in CI) fails on the four bad pairs of
``tests/cases/wide_space_case.py``, passes on their good neighbours and
fails on a missing file. CI passed in a fresh clone of 9fde03e with an
empty home folder in 639 s, beside this run's own checks.
