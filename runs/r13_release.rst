r13: release run of 1.0
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout. The flow was
built from commit ab43fb5, the checkout was then brought to 763084b, whose
later commits touch only ``signoff/pending`` and documents, and make found
every stage up to date by content and ran the sign-off and the project's
checks. So the layout is the one that 763084b builds, and 763084b is the
release commit. The flow took 41 minutes (30 of them in the density fill, on
a loaded machine) and the sign-off run 58 minutes on 8 jobs.

Verdict:

::

    SIGNOFF OPEN oatmeal (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

Every check passed but two, and each of those failed only on its pending row:

::

    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.028e+04 fF (at most 1e+04)
    fail output_delay/func: nand_io[0], nand_io[1], nand_io[2] and 5 more: [-15.12, -11.12] ns against the pin edge at slow_1p08V_125C (min at most -2, max at least 2)

The first is the specification's 10 pF board load on the ``host_data`` pads
plus the pad's own pin, beyond its 10 pF table edge (r08 tried every
bidirectional pad of the kit). The second is the ``tool:`` row: the check reads
the write strobe's latency, which has to stand on the DQS bond pad, as a shift
of the budget. Created on the ``nand_dqs`` port itself, on this layout, in an
OpenROAD session with the slow libraries, the write strobe gets no path from
its master, and its latency is then that of the read capture flops behind the
same port:

::

    [WARNING STA-1062] generated clock nand_dqs_wr source pin nand_dqs missing paths from master clock clk_nand.
       6.19         network latency u_core.u_phy.even_byte[0]$_DFF_PN0_/CLK

==========================  =================  =================
figure                      r12                r13
==========================  =================  =================
setup, slow / fast          -0.146 / +0.222    +0.473 / +0.270
setup, typical              +1.184             +1.280
hold, worst (fast)          +0.108             +0.103
hold, slow                  +0.302             +0.300
port skew (worst)           0.40 ns            0.41 ns
clock slew (typical)        62 ps              62 ps
utilization                 53.9%              54.0%
hold cells                  not counted        4,057
coverage, lines / branches  97.6% / 95.0%      97.6% / 95.0%
mutants                     90%                90%
IR drop (typical)           0.437%             0.437%
power (workload, typical)   124.0 mW           124.0 mW
BIST, routed netlist        pass, 10,874       pass, 10,874
DRC, LVS                    M2Fil row / 26     clean / 26 of 26
==========================  =================  =================

The routed ECO's setup margin moved the slow corner from -0.146 ns to
+0.473 ns for 248 buffers; the fast corner now binds setup at +0.270 ns.

The project's own checks on the release layout: floorplan (53.95%
utilization, macros, pad sides, layers, chains), scan shift through all four
chains on the routed netlist, the four-state reset simulation, SRAM slack on
all macro pins in func and bist, the bonding order against the plan, and the
strobe check (slow taps 1 and 2, 1.13 ns of window; fast taps 8 to 15, 3.10 ns)
all passed, and make signoff ended with 0; their lines
are at the end of the run's log.

Not run in this run: sign-off's ``--release`` bars, because items are open;
the power and IR items at the slow and fast corners (r14).
