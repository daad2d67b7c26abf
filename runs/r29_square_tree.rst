r29: the clock tree behind 1.5.1's power miss
==============================================

1.5.1 draws 124.368 mW at the typical corner (r23), 0.19 mW above the
square part's target of 1.4's 124.177 mW, where r21's layout of 1.5 drew
123.436 mW with the same scripts. This run looked for the cause in the
clock tree. It read r23's layout of 1.5.1 and r26's rebuild of 1.5 (r21's
checksum), and ran the clock tree stage (``flow/cts.tcl``, 4 threads,
``PACKAGE=square``) again on r23's detailed placement of 1.5.1 in scratch
folders, from worktrees of commit de32116 with one setting changed each, on
2026-12-23 from 09:59 to 10:12. No layout past the tree, view or sign-off
was run, and nothing of it was carried on.

The two layouts place the same registers (8,464 ``sg13g2_sdfrbpq_1``, 21
``sg13g2_sdfrbpq_2`` and 108 ``sg13g2_sdfrbp_1``) at the same density: on
average 9.7 other registers within 30 um, Manhattan, on both. Their
``clk_core`` trees differ:

==============================  ===========  ======  ======  ===============  ==============
tree                            clock nets   leaves  levels  sinks per leaf   clock power,
                                                             (8 / 7 / 6)      estimate
==============================  ===========  ======  ======  ===============  ==============
1.5 (r21's layout)              1,599        1,218   19      630 / 363 / 85   17.0 mW
1.5.1 (r23's layout), as built  1,804        1,360   21      210 / 434 / 513  17.7 mW
1.5.1, 120 um leaves            1,766        1,329   23      220 / 436 / 524  17.6 mW
1.5.1, 150 um leaves            1,740        1,324   19      233 / 434 / 515  17.4 mW
1.5.1, ``sg13g2_buf_8`` leaves  1,576        1,215   17      669 / 323 / 83   22.6 mW
==============================  ===========  ======  ======  ===============  ==============

Clock nets, leaves and levels are the stage log's (CTS-0015, CTS-0100,
CTS-0017). Sinks per leaf count the pins on each net driven by a
``clkbuf_leaf`` cell of the stage's DEF. The run of the stage as built gave
r23's tree exactly. The clock power is the clock group of ``report_power``
at the typical corner on the stage's database, with the constraints of
``func``, propagated clocks, placement estimates and the timer's default
activity; it compares trees only, and its other groups are not read.

1.5's leaves mostly carry eight sinks, 1.5.1's six or seven, on placements
of the same density and with the same leaf size and slew aim (39.6 ps at the
registers): the tree builder fills the leaves less on 1.5.1's placement,
for no cause found here. Wider leaves change little, since the diameter is
not what ends them, and ``sg13g2_buf_8`` leaves fill to eight but draw more.
The clock tree explains about 0.7 mW of the 0.93 mW between 1.5 and 1.5.1;
no setting that the stage's commands offer was found that takes it back, so
the miss stays listed.
