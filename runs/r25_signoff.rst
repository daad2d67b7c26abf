r25: sign-off of 1.6.1 again, and the own checks of 1.5.1 and 1.6.1 in turn
============================================================================

r23 left two things to do on the layouts of 1.5.1 and 1.6.1: its sign-off of
1.6.1 failed the parasitics item on one net that sign-off's extraction cuts
off, and its own checks of the three parts ran side by side into shared
folders. Commit 7d24884 adds the layout tool's own check of the extracted
parasitics and lists the item as a ``tool:`` row, and commit 9f5fb85 runs
the own checks in turn. r25 ran in r23's checkout, with the ``runs/signoff.csv``
rows that r23 had written set aside and the checkout brought to 9f5fb85,
whose changes after 56de900 touch the ECO's gate list of 1.4.1, the pending
rows, one check, the make rules of the own checks and documents, and none
of the inputs of the two layouts. Sign-off 1.6d.

* ``make -k square-checks dd-checks dd-parasitics``, 07:23:43 to 07:35:50
  on 2026-12-23 (12 min), beside r24's sign-off: make found the layouts and
  views up to date and ran the own checks of 1.5.1 and then of 1.6.1, with
  exit status 0.
* ``make dd-signoff-run SIGNOFF_FLAGS=--record``, 07:37:46 to 08:06:56
  (29 min on 8 jobs), once r24's sign-off had ended, with exit status 0:

::

    SIGNOFF OPEN oatmeal-dd (not signed off): 26 passed; open: parasitics, electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

The parasitics item fails on the same net as in r23 and is now open:

::

    fail slow_1p08V_125C: 1 of 54512 loaded nets have no or partial parasitics (unrouted or open?): spare_22_tielo_0

Every figure that this run recorded under ``oatmeal-dd`` equals r23's
(setup +0.217 ns, hold +0.096 ns, typical power 123.701 mW, 44,619 cells).

Own checks
----------

``make dd-parasitics`` extracted 1.6.1's final database in the layout tool:

::

    parasitics: 2164 drivers without parasitics, 0 with partial parasitics

The drivers without parasitics drive no load: unused spare outputs and
four clock leaf buffers whose nets have no sink. The same script, run in OpenROAD on the
exported database ``final_openroad.odb`` that sign-off reads, stops with
"1 nets have partial parasitics": ``spare_22_tielo_0_gate/L_LO`` to
``spare_22_xor2_1_0/B``, the net that sign-off names. That is the check's
failing case on a bad input.

=====================================  ==============================  ==============================
check                                  1.5.1                           1.6.1
=====================================  ==============================  ==============================
spare check                            pass; farthest cell 187.8 um,   pass; farthest cell 191.6 um,
                                       64 gates and 4 flip-flops at    80 gates and 5 flip-flops at
                                       the poorest walk register       the poorest walk register
floorplan, write group                 pass                            pass, with the package's macro
                                                                       places
bonding order                          pass (second package)           pass (first package's bottom
                                                                       row)
scan shift                             pass                            pass
SRAM slack (at least 0.4 ns)           +1.95 ns at the least           +1.40 ns, history bank outputs
strobe windows                         slow 2 to 4, fast 8 to 15;      slow 2 to 4, fast 8 to 15;
                                       trained taps 3 and 12 timed     trained taps 3 and 12 timed
SRAM clock offsets, slow / fast        1.50 to 2.29 / 0.58 to 0.90 ns  1.40 to 2.08 / 0.56 to 0.80 ns
hold census (at most 128)              56                              58
retry slack, out / back                +3.446 / +4.249 ns              +2.709 / +3.354 ns
directed cases, bench walk runs        pass                            pass, with ``dd_block``,
                                                                       ``dd_sweep``, ``dd_bist`` and
                                                                       ``reset_pad``
NAND unit testbench, NV-DDR and SDR    pass (220.0 and 280.0 ns)       pass, on the twice-patched
                                                                       sources
walk runs on both netlists             pass                            pass
four-state reset                       n/a                             pass
=====================================  ==============================  ==============================
