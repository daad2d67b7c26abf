r23: release run of 1.5.1 and 1.6.1, with the first ECO of 1.4.1 and 1.3 at its trained taps
===============================================================================================

``make sdr-signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of commit
56de900, with sign-off 1.6d. It made the patched sources with the SDR
turn-round (``eco/sdr_rtl.patch``), rebuilt release 1.3's layout and ran the
ECO of 1.4.1 on it beside the new layouts of 1.5.1 and 1.6.1, built the
three view sets, signed off ``oatmeal-edge``, ``oatmeal-square`` and
``oatmeal-dd`` one after another (the square and double-density parts with
their power and IR runs of the slow and fast corners beside them), ran
sign-off's timing group on 1.3's layout and 1.3's strobe windows, the three
parts' own checks and the double-density runs on its netlists. It took
126 min 22 s (05:13:56 to 07:20:18 on 2026-12-23): the layouts side by side
17 min, the views 3 min, each sign-off 28 to 29 min on 8 jobs, 1.3's timing
5 min, the own checks 8 min and the netlist runs 6 min. Every flow stage
runs on 4 threads. From 06:05 on, the layout of r24 ran beside it.

It exited with status 2, because two sign-offs and one check failed:

::

    SIGNOFF FAIL oatmeal-edge (not signed off): 28 passed; failed: electrical; open: sdc; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN oatmeal-square (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL oatmeal-dd (not signed off): 26 passed; failed: parasitics; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PARTIAL oatmeal-spare (not signed off): 6 passed; open: electrical, sdc; not run: lock, design, ...

* 1.4.1's first ECO bound the end of an SDR data output to one NOR2 spare
  that drove the select and the 1 input of six muxes: 12 loads against the
  fanout limit of 8 in every mode and corner, and 2.509 ns of slew at 13 mux
  pins against 2.507 ns. Commit c74594e buffers the signal with two 4x
  spares, and r24 is 1.4.1's release run.
* 1.6.1's parasitics item failed on one net at every corner:
  ``spare_22_tielo_0`` (a spare island's tie-low net) has partial parasitics,
  because sign-off's extraction leaves its Metal3 wire to
  ``spare_22_xor2_1_0/B`` out of the resistor network. Sign-off's routing
  check, LVS and DRC pass on the same layout, and the layout tool's own
  extraction of the final database connects every pin; the same check run in
  OpenROAD on the exported database finds the one net. Commit 7d24884 adds
  that check (``make dd-parasitics``) and a ``tool:`` row; r25 signed the
  layout off again.
* 1.4.1's SRAM slack check failed with "report build/checks/sram_slack/
  bist.tsv ends early": the three parts' own checks ran side by side
  (``make -j 3``), and those of 1.4.1 and 1.5.1 write that report to the
  same folder. Commit 9f5fb85 runs them in turn; r24 ran 1.4.1's alone and r25
  those of 1.5.1 and 1.6.1.

The figures of ``oatmeal-square`` that this run recorded are in
``runs/signoff.csv``; the rows it wrote for ``oatmeal-edge`` and
``oatmeal-dd`` were left out, for r24's and r25's.

Layouts
-------

=================================  =============================================  ===============================
layout                             final DEF sha1                                 same as
=================================  =============================================  ===============================
1.3 (``build/spare/flow``)         ``18de900c639dd28ef98e51cf4b25cb471174f395``   r19 to r22
1.4.1, first ECO                   ``489cace0b8d59e76209baadd952ab01272b9980d``   the development build
1.5.1 (``build/square/flow``)      ``f352651b6ea01e1d84af863c582875d43b46caa9``   the development build
1.6.1 (``build/dd/flow``)          ``a6cdd813837d0f96423c4f3486eada78bdd35259``   the development build
=================================  =============================================  ===============================

The final GDS files have sha1 ``f02f8a71...`` (1.5.1) and ``a82d3014...``
(1.6.1). The constraints' new tap choice acts only where sign-off sets the
corner's role, so 1.3's final DEF keeps r19's checksum. Synthesis of the
twice-patched sources with the turn-round gives 44,080 cells (44,245 in r20)
and of the thrice-patched ones 44,619 (44,473 in r22), in sign-off's counts;
the write group tables of both new parts were written again for them
(commits cd729eb and cbc7747).

Timing at the trained taps
--------------------------

``checks/strobe_window.py`` finds these passing write taps on the final
layouts, and the constraints time each corner at the tap that training
picks on it:

======================  ===========  ========  ==============  ===========  ========  ==============
layout                  slow taps    trained   slow margins    fast taps    trained   fast margins
======================  ===========  ========  ==============  ===========  ========  ==============
1.3                     2, 3         3         0.93 / 0.19 ns  8 to 15      12        1.10 / 2.01 ns
1.5.1                   2 to 4       3         0.82 / 0.75 ns  8 to 15      12        1.04 / 2.20 ns
1.6.1                   2 to 4       3         0.57 / 0.90 ns  8 to 15      12        0.96 / 2.26 ns
======================  ===========  ========  ==============  ===========  ========  ==============

The margins are the write setup and hold at the trained tap. At the slow
corner the reset tap 8 misses write hold by 2.98 (1.3), 2.36 (1.5.1) and
2.21 ns (1.6.1).

Sign-off's timing group on 1.3's layout at tap 3 (``make spare-timing``)
passed its slack items: setup at the slow corner is +1.049 ns on the write
data ``nand_io[6]`` against the write strobe (+0.502 ns at tap 2 in r19),
the worst register path there +1.295 ns, and hold at the slow corner
+0.270 ns on ``nand_io[0]`` (+0.326 ns in r19, on a buffer collar path).
Typical and fast setup are +1.463 and +0.373 ns and fast hold +0.106 ns, as
in r19. Its ``sdc`` row reads the output budget as [-15.67, -11.67] ns.

1.5.1 and 1.6.1
---------------

::

    setup, slow / typical / fast:  1.5.1 +0.906 / +1.448 / +0.380 ns   1.6.1 +0.683 / +1.215 / +0.217 ns
    hold, slow / typical / fast:   1.5.1 +0.278 / +0.165 / +0.104 ns   1.6.1 +0.368 / +0.219 / +0.100 ns
    hold, scan_shift fast:         1.5.1 +0.125 ns                     1.6.1 +0.096 ns
    power, typical:                1.5.1 124.368 mW                    1.6.1 123.701 mW
    static IR drop, slow / typ / fast: 1.5.1 0.26 / 0.26 / 0.26 %      1.6.1 0.29 / 0.29 / 0.29 %
    utilization, die:              1.5.1 52.40 %, 7,650,755 um2        1.6.1 52.83 %, 9,073,617 um2
    signal wire length:            1.5.1 3,919,634 um                  1.6.1 4,305,967 um

The least setup of 1.6.1 is on the read capture at the fast corner
(``nand_io[2]`` into ``even_byte[2]``, +0.217 ns), and at the slow corner on
the write data (``nand_io[6]``, +0.683 ns). 1.5.1 misses the square part's
power target of at most 1.4's typical power (124.177 mW) by 0.19 mW; r21's
layout of 1.5 drew 123.436 mW. The ``sdc`` rows read the output budget as
[-14.88, -10.88] ns (1.5.1) and [-15.18, -11.18] ns (1.6.1). The new
double-density runs passed on the synthesized and routed netlists, and
``reset_pad`` on eight seeds on the routed one.

Development builds
------------------

Before this run the same commits' layouts were built in the working
checkout: there the ECO's fill refused the first ECO, because the router
had moved the wires of 49 nets beside the touched ones outside the changed
region (commit f3c2c5d takes the region from every moved wire), and a
partial sign-off of 1.4.1 (frozen, equivalence, RTL and slack) and the slack
items of 1.5.1 and 1.6.1 passed at the trained taps. The electrical items
were not run there, which is how the first ECO's fanout reached this run.
