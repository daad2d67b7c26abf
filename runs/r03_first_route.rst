r03: first routed chip and the first sign-off run
=================================================

The back end ran for the first time on the placed design of r02 (commit
b9edb2b's RTL): clock trees, routing, an ECO stage, fillers, the seal ring and
metal fill, then the whole sign-off run. The run stopped in its DRC step when
the layout was rebuilt under it, so DRC is known only from its density part.

==========================  ==========================================
item                        figure
==========================  ==========================================
clk_core tree               1,790 buffers, 20 levels, 0.85 to 2.63 ns
routed hold buffers         6,178 (0.2 ns margin)
router markers              8 after routing, 0 after the ECO stage
antenna violations          0 (also 0 in the kit's stricter deck)
utilization                 54.7%
flow's final timing         setup +0.18 ns, hold +0.21 ns (nominal RC)
==========================  ==========================================

Sign-off passed lock, size, design, placement, antenna, bench, grid,
coverage, corners, constrained, exceptions, sdc, macros and LVS (25 of 25).
These lines decided the next steps:

::

    ERROR rtl  ... Cannot add cell `\scan_out_0' because a signal with the same name was already created
    fail recovery/func/slow_1p08V_125C: -0.046636 ns ... u_core.u_ring.control[1]$_DFFE_PP0P_/Q to u_core.u_phy.sdr_data[1]$_DFF_PP0_/RESET_B
    fail hold/func/slow_1p08V_125C: -12.232 ns ... u_core.u_phy.dqs_en_q$_DFF_PP0_/Q to u_core.u_phy.u_dqs_gate.u_icg/GATE
    fail output_setup/func/slow_1p08V_125C: -3.8788 ns ... u_core.u_phy.dq_oe_q$_DFF_NP0_/Q to nand_io[0]
    fail top_layer: 48 nets above Metal5: clk_core on TopMetal2 at 105.000 820.000 um ...
    fail capacitance/func/slow_1p08V_125C: 16 pins over; worst g_host_data[0].u_pad.u_cell/pad 1.029e+04 fF (at most 1e+04)
    fail synth/test=workload: ... NAND ERROR: SDR tRP 0.0 ns, mode 0 needs 50

Causes and fixes:

* The scan stitch named each scan-out gate like its net, which the sign-off
  netlist reader refuses; that stopped rtl, structure, equiv, crossings, power,
  ir and the gate simulation of the final netlist. The gates are now
  ``u_scan_out_N``.
* The hold and output misses in the NAND PHY came from the constraints: no
  tap was set on the write line, the same-cycle strobe edges were checked as
  full cycles, and the write strobe on the bidirectional DQS port got no
  latency. The constraints now set each corner's tap, take the same-cycle
  edges as setup-0 multicycles, and place the write strobe on the DQS bond pad
  (see the NAND chapter of the specification).
* The recovery miss is the soft-reset bit's direct arc through the reset
  synchronizer's test bypass, which synthesis folded into one gate. The soft
  reset bits are now bounded by their domain's period.
* The gate simulation of the synthesized netlist failed at time zero, because
  the bench's die model judged pin moves from random flop states before the
  pad reset acted. The model is now armed after the reset.
* The top-layer item counts the bond pad of every port, which is TopMetal2 by
  the kit's construction; no signal is routed above Metal5. It stays open as a
  fault of the check.
* The ``host_data`` load of 10.29 pF is finding B3 of the review; it stays open
  with its figure.
* The density part of DRC failed only local windows: M1Fil.h at 24.1% and
  M2Fil.h at 24.5 to 24.96% in three windows (25% minimum). The metal fill
  now also fills the I/O filler cells of the pad ring and packs Metal1 and
  Metal2 tighter.
