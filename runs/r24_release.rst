r24: release run of 1.4.1, the SDR turn-round in spares of 1.3's layout
=======================================================================

Release 1.4.1 is 1.4's ECO of 1.3's layout with the SDR turn-round added in
ten more spare gates. The run took a clean checkout of commit c74594e, which
buffers the turn-round's end signal that r23's first ECO drove into twelve
loads, and ran two make commands in it with sign-off 1.6d:

* ``make edge-sources edge-rebuild edge-views``, 06:05:14 to 06:25:18 on
  2026-12-23 (20 min), beside r23's sign-offs: 1.3's layout, the ECO, its
  stream, fill of the changed region, mask list and picture, and the views;
* ``make edge-signoff SIGNOFF_FLAGS=--record``, 07:06:53 to 07:40:57
  (34 min), once r23's last whole sign-off had ended: make found the layout
  and views up to date, signed off ``oatmeal-edge`` (27 min on 8 jobs) and ran
  the own checks (7 min).

Both exited with status 0.

::

    SIGNOFF OPEN oatmeal-edge (not signed off): 28 passed; open: electrical, sdc; not applicable: rebuilt, levels, faults, record

The two open items failed only on the rows that every release carries:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-15.67, -11.67] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

Layout and change
-----------------

1.3's rebuilt final DEF has r19's checksum (``18de900c...``). The ECO's
final DEF has sha1 ``19675343c37e00b016295506c037ec70e4c9dc7a``, the same as
the development build's, and its GDS ``9ca51f3b...``.

::

    edge_points: 67 registers differ        (1.3's routed netlist against the synthesized patched RTL)
    edge_points: 0 registers differ         (with eco/edge_gates.txt, 421 tracker and bus engine registers)
    edge_bind: 31 gates on 11 islands: spare_13 spare_23 spare_24 spare_34 spare_46 spare_56 spare_57 spare_85 spare_88 spare_94 spare_97
    edge_eco: 31 gates bound to spares, 19 pins to move
    edge_eco: joined the spares: 76 nets touched
    edge_eco: routed 76 nets, 0 antenna violations
    edge_eco: 0 cells added, removed, moved or changed
    edge_eco: 0 router markers, 0 wiring faults
    edge_eco: 38 nets beside the touched ones rerouted
    MASK LIST PASS: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4 changed

The turn-round's ten gates lie in islands 13, 23, 24, 34, 94 and 97, about
100 to 390 um in a straight line from the bus engine's state registers; the
farthest, ``count[2]``'s mux in island 13, is 350 um below them. Sign-off's frozen check
with ``base_layers`` and the clock tree, equivalence and the RTL check
against the patched sources passed, and the electrical items hold only the
open ``host_data`` rows.

Figures
-------

::

    setup, slow / typical / fast:  +0.583 / +1.463 / +0.373 ns
    hold, slow / typical / fast:   +0.268 / +0.193 / +0.106 ns; scan_shift fast +0.093 ns
    power, typical:                124.187 mW (1.3: 124.17 mW in r19)
    static IR drop, typical:       0.27 % VDD, 0.45 % VSS
    utilization:                   52.80 %
    BIST, bench figure:            10,874 and 1,260 cycles
    coverage, mutants:             97.6 % / 94.7 %; 90 % / 85 %

The slow setup is on the tracker path of 1.4's change (``tag_current[0]``
into ``decide_walk[2]``, +0.579 ns in r20). At the trained tap the write
data have +1.049 ns, so 1.4.1 misses 1.4's target of setup no more than
0.1 ns below 1.3's at the same tap (+1.049 ns, r23). The strobe windows
pass at slow taps 2 and 3 (margins 0.93 / 0.19 ns at tap 3) and fast taps 8
to 15 (1.10 / 2.01 ns at tap 12), and the constraints time the trained taps
3 and 12. The SRAM slack check's least is +2.14 ns, the hold census counts
60 cells (1.3's), and the spare check finds the 31 used spares driven and
loaded; with them used, the farthest cell from a whole island is 520.5 um and
the poorest walk register has 32 gates and 2 flip-flops of whole islands
within 300 um (reported, as for 1.4). The NAND unit testbench passed in
NV-DDR (1,260 core cycles a sector) and SDR (220.0 ns to DQ driven, 280.0 ns
to WE_n low), and the walk runs on both netlists.
