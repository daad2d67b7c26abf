r17: second candidate of 1.1, without port A's branches
=======================================================

r16 took the power 0.3% above release 1.0's, and its new clock cells took
0.85 mW at the typical corner. This candidate asked whether the port A
branches and the taps that hang the port A clock muxes' inputs earlier, 0.23
mW of that in trial x14 of r15, were worth their power. Commit e0f2ddb took
them out, hung port A's macro pins at the mux output with the offset that
its own branch gives, and used ``sg13g2_buf_4`` macro taps.
``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of e0f2ddb.

::

    SIGNOFF OPEN oatmeal (not signed off): 27 passed; open: electrical, sdc; not applicable: frozen, rebuilt, levels, faults, record

The same 27 checks passed as in r16, the two open items failed only on their
pending rows, and the project's own checks passed.
Port A reached only 0.57 to 0.67 ns at the slow corner and 0.22 to 0.26 ns
at the fast one on the placed tree, short of the 1.2 and 0.6 ns target, and
the hold cells rose from r16's 64 to 376, most of them on port A's inputs and
on the BIST controller's paths into the port A collars, which sit 1.2 to 2 ns
late in bist again. The power hardly moved:

==========================  ============  ============  ============
power                       r13 (1.0)     r16           r17
==========================  ============  ============  ============
typical                     124.05 mW     124.37 mW     124.32 mW
slow                        99.84 mW      100.10 mW     100.08 mW
fast                        151.89 mW     152.27 mW     152.19 mW
new clock cells, typical    n/a           0.85 mW       0.45 mW
combinational, typical      4.40 mW       4.03 mW       4.31 mW
cell area                   1,034,780     964,187       987,349 um2
hold cells                  4,057         64            376
==========================  ============  ============  ============

The taps that stayed still cost 0.45 mW, and the combinational logic took
back what the taps gave, so the power stays above 1.0's with or without port
A's branches. Commit c642934 put the branches back, and r16 is the release of
1.1. The power target of 1.1 is not met by either layout.

Not checked: the typical power's groups come from sign-off's power by
instance; why the combinational power of r17 came out 0.28 mW above r16's
on the same placement was not traced. r17's own ``runs/signoff.csv`` stayed in
its checkout; the file in this repository holds r16's figures.
