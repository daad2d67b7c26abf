r14: static IR drop at the slow and fast corners
================================================

Sign-off analyses power and static IR drop at the typical corner. On the
release layout of r13, its power and IR items ran again at the slow and at
the fast corner, each with a configuration that includes the main one and
sets only ``power.corner`` (``signoff/oatmeal_ir_slow.toml`` and
``signoff/oatmeal_ir_fast.toml``), as ``signoff run ... --only power,ir -j 2``
with ``-D flow`` set to the release checkout's layout folder. The
integration tables compare the exported DEF of each run with r13's before
they take its figures.

::

    SIGNOFF PARTIAL oatmeal_ir_slow (not signed off): 2 passed; ...
    figures: power_mw=99.843
    SIGNOFF PARTIAL oatmeal_ir_fast (not signed off): 2 passed; ...
    figures: power_mw=151.89

===================  ==========  ========  ========  ========
corner               power (mW)  VDD (%)   VSS (%)   limit
===================  ==========  ========  ========  ========
slow (1.08 V, 125 C) 99.8        0.27      0.44      3%
typical (r13)        124.0       0.27      0.44      3%
fast (1.32 V, -40 C) 151.9       0.27      0.44      3%
===================  ==========  ========  ========  ========

The drop in percent hardly moves, because the current scales with the
supply and the grid's resistance stays, and the worst places are the same
cells at every corner. The activity is that of the testbench's sustained read
run (``test=workload``), simulated without cell delays, so glitch power is left
out, as are the pads' own currents; the runs' notes say so.
