r26: releases 1.4, 1.5 and 1.6 as released, timed at their trained taps
========================================================================

Releases 1.4, 1.5 and 1.6 were signed off at slow tap 2 (r20 to r22), while
training picks tap 3 on their layouts, whose slow windows pass at taps 2 and
3 (1.4) or 2 to 4 (1.5, 1.6) by their records. This run rebuilt each layout
in a clean checkout of its release commit, with the make command of its
release, and then ran sign-off's timing group on it (sign-off 1.6d, 4 jobs,
``--only timing`` with an output folder of its own), with only
``constraints/clocks.sdc`` replaced by the one of commit 0565e20, which
times the slow corner at tap 3 on these layouts. Nothing else of the
checkouts changed.

=========  ========  ====================================  ==============================================
release    commit    layout command, 08:30:07 to           final DEF sha1
=========  ========  ====================================  ==============================================
1.4        14dee13   ``make spare-layout`` and ``make      ``e4afaa0d310229fe0a89d5c9325dcd605803669e``,
                     edge-gds``, 08:47:21                  r20's
1.5        c798044   ``make square-layout``, 08:41:50      ``7003bbd2b0972669488972b4fc054c4668c95b25``,
                                                           r21's
1.6        027834a   ``make dd-layout``, 08:44:22          ``737da7168f28630ff73ccf8fd20dbce132dff555``,
                                                           r22's
=========  ========  ====================================  ==============================================

The three layouts ran side by side on 2026-12-23, and the three timing runs
ended at 08:48:57 (1.5), 08:52:06 (1.6) and 08:52:17 (1.4). Each ended
SIGNOFF PARTIAL with 6 items passed and ``electrical`` and ``sdc`` open on
the rows that every release carries; every slack item passed.

=================================  ==============================  ==============================  ==============================
figure at the trained taps         1.4 (r20's layout)              1.5 (r21's layout)              1.6 (r22's layout)
=================================  ==============================  ==============================  ==============================
setup, slow / typical / fast       +0.579 / +1.463 / +0.373 ns     +0.683 / +1.333 / +0.303 ns     +0.777 / +1.317 / +0.345 ns
slow setup at tap 2 (release run)  +0.502 ns                       +0.405 ns                       +0.227 ns
write data setup, slow             +1.049 ns (``nand_io[6]``)      +0.954 ns (``nand_io[5]``)      +0.777 ns (``nand_io[6]``)
hold, slow / typical / fast        +0.270 / +0.193 / +0.106 ns     +0.255 / +0.140 / +0.103 ns     +0.337 / +0.192 / +0.102 ns
hold, scan_shift fast              +0.094 ns                       +0.095 ns                       +0.124 ns
output budget read by ``sdc``      [-15.67, -11.67] ns             [-14.70, -10.70] ns             [-15.12, -11.12] ns
=================================  ==============================  ==============================  ==============================

At tap 3 the write data against the write strobe is no longer the worst
setup path of 1.4 or 1.5. 1.4's worst is the tracker path of its change
(``tag_current[0]`` into ``decide_walk[2]``), so 1.4 misses its target of
setup no more than 0.1 ns below 1.3's at the slow corner: +0.579 ns against
1.3's +1.049 ns at the same tap (r23). 1.5's worst is a Chien search path
(+0.683 ns), and its least slow hold is ``ring_sdi`` into the ring's last
flop (+0.255 ns). 1.6's slow setup stays on the write data. 1.4.1, 1.5.1 and
1.6.1 (r23 to r25) replace these three releases.
