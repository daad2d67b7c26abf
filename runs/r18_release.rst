r18: release run of 1.2, the walk ECO
=====================================

``make walk-signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
352ccbd, with sign-off 1.6d. It rebuilt release 1.1's layout from 1.1's
unchanged RTL, scripts and settings, then ran the walk ECO on 1.1's final
database, built the ECO's GDS and views, signed off ``oatmeal-walk`` and ran
the project's own checks on the ECO's layout. It ended with exit status 0
and took 1 h 44 min (10:08:55 to 11:53:23 on 2026-12-21): 1.1's layout
35 min (26 of them in the density fill), the ECO with its synthesis
3 min 37 s, the ECO's final database, GDS and fill 6 min 55 s, the views
68 s, the sign-off run 52 min on 8 jobs and the own checks 5 min 17 s.
Other work shared the machine's 15 cores for part of it (a CI run in a
fresh clone during the first 9 minutes, and the partial sign-off runs of
1.1 named below during the sign-off), so the times are wall times under
that load; the results do not depend on it, since every stage runs on a
pinned thread count.

This is the second attempt of r18. The first, from the same clean checkout
of 352ccbd on 2026-12-20, was cut off during its sign-off run when the
machine was shut down, and its build folder was lost with it. Up to that
point it had made the same files as this attempt: the same checksums of
1.1's final DEF and of the ECO's final DEF (below).

::

    SIGNOFF OPEN oatmeal-walk (not signed off): 28 passed; open: electrical, sdc; not applicable: rebuilt, levels, faults, record

The two open items failed only on their pending rows, as in r16. The ``tool:``
row on the ``nand_io`` output budget was tried again here and failed the same
way; so did 1.1's own row, tried again by ``signoff run signoff/oatmeal.toml
--only sdc`` (its own ``--out``) on the rebuilt 1.1 layout, with the same
figure:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-15.32, -11.32] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

Start database
--------------

The rebuilt 1.1 layout is r16's. Its final DEF has r16's checksum
(sha1 ``3ffe4d3d4bb2e7058ebdad158bf0fc71197160a6``). The first attempt of
this run, while r16's build folder was still on hand, also found with
``strmcmp`` that the rebuilt final GDS equals r16's in content; the files'
checksums differ only because a GDS header holds the time it was written.
This attempt's 1.1 GDS has sha1 ``1dfa6dd9b2b607cc6246500ddeea7ffebc7e3228``.
The ECO's final DEF has sha1 ``dd11002f9adbd4203800a82a6b267c71c7750ffd``
in both attempts. The flow runs on 4 threads at every stage.

ECO stage
---------

The register comparison of 1.1's synthesized netlist with the patched one
took 4 s and named the ten registers that the rule changes, and nothing else:

::

    walk_diff: changed u_core.u_track.decide_walk[0]$_DFFE_PN0P_ (and [1] to [3])
    walk_diff: changed u_core.u_track.hold_target[0]$_DFFE_PP_ (and [1] to [5])
    walk_diff: 10 registers changed, 8495 compared
    walk_cone: 229 cells, 229 nets, 56 leaves

The ECO stage took 122 s on 4 threads. Its log, shortened:

::

    walk_eco: 20 s: removed 96 old gates, listed in build/walk/flow/walk_removed.txt
    walk_eco: 21 s: placed 229 cells, 251 fillers taken out of 1813 lifted
    walk_eco: 21 s: 0 start cells moved, largest by 0 dbu
    walk_eco: 28 s: routed 306 nets
    walk_eco: 51 s: 9 changed registers under the setup aim of 0.566 ns, 0 under the hold margin
    walk_eco: 84 s: repair added or resized 93 cells
    walk_eco: 93 s: routed 153 nets
    walk_eco: 120 s: 0 router markers and 0 antenna violations left

The copied cone, as synthesis maps it on its own, is 25 gates deep and left
the changed registers with +0.080 ns of setup at the slow corner, against
+2.590 ns for 1.1's cone, which repair had sized and buffered in 1.1's flow.
Repair on the new cells and the nets joined to them alone brought them to
+1.26 ns, above the chip's worst of +0.566 ns in the stage's own timing
(each corner on the scaled extraction, as 1.1's routed ECO). Hold at those
registers stayed above +0.27 ns, so the ECO added no hold cell.

=====================================  ======  ====================  ============
worst slack, ns (ECO stage's timing)   before  routed, not repaired  after repair
=====================================  ======  ====================  ============
func, slow corner: setup               +0.566  +0.082                +0.566
func, slow: changed registers' setup   +2.590  +0.080                +1.260
func, fast: hold                       +0.107  +0.107                +0.107
func, fast: changed registers' hold    +0.270  +0.270                +0.270
=====================================  ======  ====================  ============

The change list (``walk_changes.txt``): 315 cells added (229 of the cone and
86 from repair, 7 of them resized by repair), 96 removed, no start cell
resized, 308 fillers taken out under the new cells and 328 filler cells put
back in the gaps, and 392 nets routed again. Sign-off's frozen check counts
526 nets rerouted, because the router also moved wires of neighbouring nets;
the fill step found every changed Metal1 to Metal5 shape inside the changed
region all the same.

Metal fill was drawn again only in the changed region, 142,531 um2 merged
from the ECO's 707 outlines (157,785 um2 with the 5 um margin), in 358 s
against 26 minutes for 1.1's whole-die fill. Per layer, 1.1's boxes dropped
and boxes drawn again:

=======  =======  ======  ===================
layer    dropped  drawn   density, r16 and r18
=======  =======  ======  ===================
Metal1   2,147    2,105   39.7%
Metal2   17,791   17,363  40.5%
Metal3   11,857   10,421  51.3%
Metal4   17,787   17,116  52.7%
Metal5   13,411   13,402  53.3%
=======  =======  ======  ===================

The fill drew fewer boxes where the new wires and cells took room. Activ,
GatPoly, TopMetal1 and TopMetal2 fill are 1.1's, and the fill step checked
that the instance outlines and both top metals equal 1.1's.

Results
-------

=================================  ========================  ========================
figure                             r16 (1.1)                 r18 (1.2)
=================================  ========================  ========================
sign-off verdict                   OPEN, 27 passed           OPEN, 28 passed
open checks (pending rows)         electrical, sdc           electrical, sdc
frozen                             not judged                pass, 0 cells moved
setup, slow / typical / fast, ns   +0.653 / +1.298 / +0.283  +0.653 / +1.298 / +0.283
hold, slow / fast, ns              +0.354 / +0.096           +0.354 / +0.096
recovery, slow, ns                 +2.519                    +2.514
hold cells (census)                64                        64
synthesized cells                  44,069                    43,961
cell area, um2                     964,187                   966,202
utilization                        52.25%                    52.30%
wire length, m                     4.207                     4.218
power, typical, mW                 124.368                   124.372
static IR drop, VDD / VSS          0.27% / 0.44%             0.27% / 0.44%
gate-level simulation              24 of 24                  24 of 24
LVS, DRC                           26 of 26, pass            26 of 26, pass
coverage, lines / branches         97.6% / 95.0%             97.6% / 94.8%
mutants, all / control             90% / 85%                 90% / 85%
bench figure, BIST cycles          1,260 / 10,874            1,260 / 10,874
walk test sensings, rereads        not recorded              8, 5
=================================  ========================  ========================

Every one of the 60 slack items is within 5.2 ps of 1.1's: setup is
unchanged in every mode and corner, hold moved by at most 0.3 ps, and the
largest change is the slow corner's reset recovery into the Chien search
(2.5193 to 2.5141 ns), whose wires pass the changed region. The same
endpoints are the worst in all 60 items. 1.1's items for this comparison
come from ``signoff run signoff/oatmeal.toml --only slack`` (its own
``--out``) on this run's rebuilt 1.1 layout, whose DEF is r16's, with the
same sign-off version; its headline figures equal r16's record.

Sign-off's mutants are the same draw as r16's, with the same six survivors,
none of them in the changed logic, which the draw does not reach. Since
commit 186aec5 each survivor has a directed unit test that fails on its
mutated copy of the RTL, 1.1's and the patched one (``tests/survivor_run.sh``). The
changed logic's saturation branches are the ones that coverage lists as not
taken in the tracker: the twelve bench runs never walk at an edge, which the
directed walk cases and the bench run ``walk_edge`` do.

The project's own checks passed on the ECO's layout: floorplan, scan shift
through every chain of the ECO'd netlist, the four-state reset simulation of
the patched RTL, SRAM slack, bonding order and the write strobe windows
(slow taps 1 to 2, fast taps 8 to 15), and the views check. The hold census
counts 64 hold cells, as in r16, with none added by the ECO.

Not run: sign-off's ``--release`` bars, because two items are open; the
IR corner runs of r16, because the ECO changes neither the grid nor the
power (124.37 mW at the typical corner in both runs).
