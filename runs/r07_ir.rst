r07: power and IR on r05's layout
=================================

r05 could not analyse the static drop, because its feed points were still
those of r04's outline and lay on no supply wire:

::

    error drop/VDD: power.sources: ['TopMetal2', 300.75, 970.0] lies on no wire of VDD

The points were taken again from r05's database, one on the stub of each core
supply pad, and ``signoff run --only power,ir`` ran on r05's layout with them:

::

    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    drop/VDD 0.38858 % (at most 3), 4.66 mV at clkbuf_3_0__f__00597_ (1179.43, 457.657)
    drop/VSS 0.43692 % (at most 3), 5.24 mV at clkbuf_3_0__f__00597_ (1179.54, 460.854)

The workload's power is 124.1 mW, of which the pads take 69.6 mW and the
clock trees 13.9 mW. The drop is well inside the 3% of each rail, because
eight supply pads feed a TopMetal1 and TopMetal2 grid over a 1.2 mm core.
