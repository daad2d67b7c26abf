r06: the slow corner's write tap
================================

r05 timed the slow corner at tap 3, the middle of the Liberty estimate, and
the write hold on ``nand_io`` missed by 0.41 ns. An STA session read r05's
own database, slow Liberty and extracted SPEF with the func constraints,
once with tap 3 and once with tap 2, and reported the checks to the
``nand_io`` ports:

=======  =====================  =====================
tap      worst write hold (ns)  worst write setup (ns)
=======  =====================  =====================
3        -0.41                  +1.37
2        +0.22                  +0.82
=======  =====================  =====================

One tap is about 0.63 ns at the slow corner. Tap 2 is the middle of the
passing taps on the routed layout, so the constraints now sign off the slow
corner at tap 2; training picks the same tap on a slow part. The change has
not yet been through a sign-off run.
