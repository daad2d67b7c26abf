r27: the SDR turn-round figures at the pads of 1.4.1, 1.5.1 and 1.6.1
======================================================================

nand "Bus timing" counts the SDR turn-round in ``clk_nand`` cycles at the
PHY's output flops: 220 ns from RE_n's last rise to DQ driven and 280 ns to
WE_n low after an SDR data output, and, for a ``rst_n`` during one, 150 and
210 ns from CE_n and RE_n rising to the first RESET's DQ and WE_n. This run
moved the four figures to the pads of the released layouts with
``checks/pad_turnround.py`` (the report behind ``make pad-turnround``), from
a clean checkout of commit a0952c4 on 2026-12-23, 09:39:23 to 09:40:09, the
three parts side by side, each reading the final DEF and the slow and fast
SPEF of its release run. No layout, view or sign-off was run.

=========  ==============  ==============================================
part       layout of       final DEF sha1
=========  ==============  ==============================================
1.4.1      r24             ``19675343c37e00b016295506c037ec70e4c9dc7a``
1.5.1      r23             ``f352651b6ea01e1d84af863c582875d43b46caa9``
1.6.1      r23, r25        ``a6cdd813837d0f96423c4f3486eada78bdd35259``
=========  ==============  ==============================================

1.5.1's run took ``PACKAGE=square`` and 1.6.1's ``PACKAGE=dd`` with the
double-density history macro, as their own checks do. Started from the
working tree before the commit without them, 1.6.1's report failed, as it
must: the timing session could not read the layout, and the report ended
with 2 faults and no figures.

The cycle figures come from the bus engine and the reset synchronizer. After
``rst_n`` rises, the synchronizer's first flop takes it at a ``clk_nand``
rise E1; the sequencer and the engine raise the DQ enable 7 cycles and lower
WE_n 10 cycles after E1, and the PHY passes both on the next falling edge:
150 and 210 ns after E1, E1 coming after ``rst_n``'s rise, which comes after
CE_n and RE_n rose. At the pads the report takes the least DQ enable and WE_n
fall paths, the most RE_n rise path, the most ``rst_n`` path to CE_n or RE_n
through the flops' clear arcs, the least ``rst_n`` release path to the
synchronizer's first flop and that flop's latest clock; it leaves out the
flop's recovery time, which would add to the reset figures.

Delays in ns, from ``clk_nand``'s falling edge at its port (output paths) or
from ``rst_n``'s edge (reset paths):

===========================  ======  ======  ======  ======  ======  ======
delay                        1.4.1           1.5.1           1.6.1
---------------------------  --------------  --------------  --------------
corner                       slow    fast    slow    fast    slow    fast
===========================  ======  ======  ======  ======  ======  ======
RE_n rise, most              9.809   4.449   12.130  5.233   9.840   4.455
DQ enable, least             7.167   3.225   6.813   3.147   7.172   3.228
WE_n fall, least             9.017   3.849   10.039  4.208   9.933   4.143
reset to CE_n or RE_n, most  11.990  5.288   15.399  6.468   13.176  5.698
release, least               2.266   0.914   3.110   1.241   2.289   0.919
synchronizer clock, latest   3.50    1.38    3.32    1.35    3.54    1.40
===========================  ======  ======  ======  ======  ======  ======

Figures at the pads, in ns (``summary.tsv`` of each part):

===========================  ======  ======  ======  ======  ======  ======  ======
figure                       cycles  1.4.1           1.5.1           1.6.1
---------------------------  ------  --------------  --------------  --------------
corner                       ns      slow    fast    slow    fast    slow    fast
===========================  ======  ======  ======  ======  ======  ======  ======
RE_n's last rise to DQ       220     217.36  218.78  214.68  217.91  217.33  218.77
RE_n's last rise to WE_n     280     279.21  279.40  277.91  278.98  280.09  279.69
reset: CE_n, RE_n to DQ      150     143.94  147.47  141.20  146.57  142.74  147.05
reset: CE_n, RE_n to WE_n    210     205.79  208.09  204.43  207.63  205.51  207.96
===========================  ======  ======  ======  ======  ======  ======  ======

The pads take up to 5.3 ns off the SDR turn-round rows and up to 8.8 ns off
the reset figures, the most on 1.5.1, whose ``rst_n`` pad sits on the left
edge and its NAND pads on the bottom. Every figure stays inside ONFI's tRHZ
(DQ no sooner than 200 ns), tRHW (WE_n no sooner than 200 ns) and tCHZ
(100 ns) of SDR timing mode 0; the least margin is 4.4 ns, tRHW after a
reset on 1.5.1 at the slow corner. The reset figures are those of a pulse of
no length; a pulse adds its length to them.
