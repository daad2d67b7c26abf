r08: host data pads against the 10 pF board load
================================================

r05's sign-off failed the capacitance item on the sixteen ``host_data`` pads in
every mode and corner:

::

    electrical capacitance/func/slow_1p08V_125C fail 16 pins over; worst
    g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)

The pads are ``sg13g2_IOPadInOut16mA``. The board load of the specification is
10 pF, and the timer adds the pad pin's own capacitance, because the pin is
bidirectional and so also a load on its net:

::

    Net host_data[15]
     Pin capacitance: 10.2401-10.2922
     Wire capacitance: 0.0000
     host_data[15] bidirect port pin 10.0000
     g_host_data[15].u_pad.u_cell/pad bidirect (sg13g2_IOPadInOut16mA) 0.2401-0.2922

That count is the kit's own convention, not the timer's: the load axis of the
pads' delay tables is ``total_output_net_capacitance``, which contains the
driving pin. The output-only ``sg13g2_IOPadOut16mA`` on ``host_wready`` and
``host_rvalid`` has no pad pin capacitance and sees exactly 10.000 pF.

Each bidirectional pad of the kit was tried in an STA session on r05's routed
database with the slow corner's Liberty and extracted parasitics and the
functional constraints. The sixteen host data pad cells were swapped by
``replace_cell`` and the clock-to-out to ``host_data`` was reported. The budget
is 12 ns from the ``clk_host`` pad edge (an output delay of 8 ns in a 20 ns
period), less 0.25 ns of uncertainty. The Liberty figures are those of the slow
corner, and the tables of all three cells end at 10 pF.

=======================  =========  ===============  ===========  ==========  ==============  =====  =======
pad cell                 pad pin    Liberty limit    last table   load at     clock-to-out    setup  pad slew
                         (pF)       (pF)             load (pF)    pad (pF)    (ns)            slack  (ns)
=======================  =========  ===============  ===========  ==========  ==============  =====  =======
sg13g2_IOPadInOut4mA     0.190      0.600            10           10.20       14.47           -2.72  13.70
sg13g2_IOPadInOut16mA    0.272      2.191            10           10.29       9.56            +2.19  3.86
sg13g2_IOPadInOut30mA    0.366      0.669            10           10.39       9.37            +2.38  2.52
=======================  =========  ===============  ===========  ==========  ==============  =====  =======

No bidirectional pad meets both. Every one adds 0.19 pF or more to a load that
already sits on the last table entry, and the weaker 4 mA pad misses the
clock-to-out by 2.7 ns. The 30 mA pad gains 0.2 ns of clock-to-out and adds
0.1 pF more load than the 16 mA pad. The worst path in every case is the output
enable from ``u_host.rready_q``. The output hold to ``host_data`` (0 ns) holds by
4.5 ns or more at the slow corner with each cell and by 1.5 ns or more at the
fast corner.

The design therefore keeps the 16 mA pad, and the capacitance item stays a
listed miss with its figure, as review finding B3 foresaw unless the extra
count were the timer's, which it is not. A pad change, had one passed, would
be made in the pad wrapper ``rtl/pad_inout.sv``, which names one cell for every
bidirectional pad (the NAND bus too), so a host-only change needs a second
wrapper or a parameter: an RTL change, with this record as its reason. The
flow settings place pads by port name only. The three cells are all 80 x 180 um
with the same supply pins, so neither the die nor the bottom row would change.
A stronger driver draws more current from the host group's one I/O supply pair
(``u_iovdd_host`` and ``u_iovss_host``) when all sixteen data pads switch
together. The output-only cells have longer tables (the 16 mA one to 15 pF, the
30 mA one to 30 pF) but cannot receive, and a separate input pad for each bit
does not fit the fixed bottom row.

Not checked: simultaneous switching on the I/O supply, and the typical and fast
corners' loads, which sign-off reports as 10.28 pF with the 16 mA pad.
