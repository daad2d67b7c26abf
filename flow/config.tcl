# Layout settings by stage

# Views
# The flow's platform holds the kit's cell, pad and bond pad views that sign-off reads; the SRAMs come
# from the kit itself.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set build $::env(FLOW_DIR)
}
set threads 4
set top oatmeal_chip
set buffer_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set history_macro RM_IHPSG13_1P_512x64_c2_bm_bist

set lefs [list \
    $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/sg13g2_io.lef \
    $platform/lef/bondpad_70x70.lef \
    $kit/sg13g2_sram/lef/$buffer_macro.lef \
    $kit/sg13g2_sram/lef/$history_macro.lef]

set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit/sg13g2_sram/lib/${buffer_macro}_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/${history_macro}_slow_1p08V_125C.lib]

set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/${buffer_macro}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${history_macro}_fast_1p32V_m55C.lib]
set typical_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/${buffer_macro}_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${history_macro}_typ_1p20V_25C.lib]
set modes {func bist scan_shift}

set dont_use {sg13g2_IOPad* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_sdf*}

# Floorplan: pad ring
# The bottom row sets the die width. Pads are 80 um wide and 180 um deep, corners 180 um square, and the
# bond pads and seal ring take 140 um outside the pads.
set pad_width 80.0
set pad_depth 180.0
set corner_size 180.0
set bond_offset 140.0
set bond_size 70.0
set ring_margin 40.0

# Filler between a supply pad and its neighbours, in um
# Some of the kit's supply pads break its contact and via spacing where they abut another pad.
set supply_gap 1.0

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400
                sg13g2_Filler200}

# Bonding order, left to right along the bottom and bottom to top along the sides
set pads_bottom {
    nand_io[0] nand_io[1] nand_io[2] nand_io[3] nand_io[4] nand_io[5] nand_io[6] nand_io[7] nand_dqs
    u_iovdd_nand u_iovss_nand
    nand_we_n nand_re_n nand_cle nand_ale nand_wp_n nand_ce_n[0] nand_ce_n[1] nand_rb_n[0] nand_rb_n[1]
    clk_host host_wvalid host_wready host_rvalid host_rready
    host_data[0] host_data[1] host_data[2] host_data[3] host_data[4] host_data[5] host_data[6] host_data[7]
    u_iovdd_host u_iovss_host
    host_data[8] host_data[9] host_data[10] host_data[11] host_data[12] host_data[13] host_data[14] host_data[15]
}
set pads_left {clk_nand u_iovdd_left u_iovss_left clk_core u_vdd_left u_vss_left rst_n test_mode scan_en}
set pads_right {u_iovdd_right u_iovss_right clk_ring ring_sdi u_vdd_right u_vss_right ring_upd ring_sdo}
set pads_top_first {u_vdd_top_0 u_vss_top_0}
set pads_top_second {u_vdd_top_1 u_vss_top_1}

# Floorplan: core
# Utilization counts placed cells and macros over the core. The synthesized area grows by scan, the clock
# tree and repair before it is measured, so the height was sized for the grown area until the first full
# pass. The outline is now frozen at the RTL freeze's 327 rows (core 3,366.0 x 1,236.1 um), and the
# sizing below only reports what the netlist would ask for.
set utilization 0.53
set cell_growth 1.30
set core_height [expr {327 * 3.78}]

# Floorplan: macros and the I/O strip
# Buffers sit above the I/O strip, flipped so that their pins face up, with equal channels between and
# beside them. History banks sit against the top edge with their pins facing down.
set io_strip 100.0
set phy_cells {u_core.u_phy.*}
set phy_last_pad {nand_rb_n[1]}
set macro_keepout 8.0
set channel_density 40

# Tracks on the signal layers
set track_x 0.48
set track_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Power grid
# The core ring's two wires are 10 um wide and 3 um apart, and the final stage narrows the outer wire's
# TopMetal2 sides (north and south) to 8 um on their inner side, so that the TopMetal2 pair stands 5 um
# apart: a TopMetal2 line wider than 5 um needs 5 um of space beside it over a run of more than 50 um
# (the kit's layout rules, section 5.25 TopMetal2, rule TM2.bR). TopMetal1 has no such rule.
set ring_width 10.0
set ring_spacing 3.0
set ring_top2_space 5.0
set ring_offset 6.0
set rail_width 0.44
set top_strap_width 6.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set pad_stub_width 10.0
set pad_stub_spacing 2.0
set sram_strap_width 2.0
set sram_strap_pitch 16.0

# Scan
set scan_cells {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set scan_chains 4
set scan_row_pitch 60.0
# First stages of the synchronizers, which no chain may end on
set scan_no_end {*.stage?*}

# Placement
# The Chien search's XOR trees need more wire than the rows beside the SRAM strips give, so its cells
# are padded by a few sites on each side.
set place_density 0.60
set sparse_cells {u_core.u_chien.*}
set sparse_padding 2
set min_layer Metal2
set max_layer Metal5

# Clock trees
# Liberty's fanout limit of 8 binds the tree too, so leaves take at most eight sinks and long branches
# get a buffer at least every 600 um. Shorter distances only lengthened the trunk across the 3.4 mm core.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 600
set cts_max_skew 0.3
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# SRAM clock offset
# Every macro clock pin arrives at least this much before its own pin flops at each corner on the placed
# tree, so the macros' late hold on address, data and mask needs no padding. The plan derives the size,
# with room for the routed trees, which came out faster than the taps. The tap takes a repeater every
# 400 um on its way to the macro, which holds the edge at the macro pins near 0.2 ns, and the first guess
# of its delay is that of one buffer with its wire at the slow corner.
set macro_clock_offset {func_slow 1.20 func_fast 0.60}
set macro_clock_buffer sg13g2_buf_8
set macro_clock_buffer_delay 0.20
set macro_clock_span 400
# Taps of the port A clock muxes' inputs, which cross up to 2 mm of the core
set macro_clock_trunk_buffer sg13g2_buf_16
set macro_clock_trunk_span 800
# Buffers that lengthen each port A branch behind its clock mux, about 0.15 ns each at the slow corner
set macro_clock_branch_buffer sg13g2_buf_2
set macro_clock_branch_limit 12

# Timing repair after the tree
# Hold is padded by 0.1 ns here, because the routed trees come out faster than their estimates.
set setup_margin 0.10
set hold_margin 0.10

# Routing
# Global routing leaves most of Metal2 and half of Metal3 to the detailed router for pin access.
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_top_layer Metal5
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# The routed ECO times each corner on its own scaled extraction, as sign-off does. Hold is still padded by
# 0.1 ns there, for the nets that the ECO itself buffers and routes on estimates.
set routed_hold_margin 0.10
# On nominal wires the slow corner's 12% more capacitance took the longest core paths 0.36 ns below the
# flow's routed slack in r12 and one PHY net 7% over its slew limit. Routed setup keeps the 0.4 ns in
# hand that held release 1.0's slack, and slew and load keep 15%.
set routed_setup_margin 0.40
set routed_limit_margin 15

# Filler cells
# Plain fillers only, because the decap cells break Metal1 spacing (M1.b) beside some neighbours.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hand-off views
# The kit's extraction rules are nominal only, so one SPEF serves every corner.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set views $build/views

# Spare cells (release 1.3)
# Each island holds this mix in three rows, narrow enough for the gaps of the history row, and its own
# tie cells. Only the flip-flop's reset is tied high.
set spare_prefix spare_
set spare_mix {
    sg13g2_sdfrbp_1 1 sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2
    sg13g2_a22oi_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_nor2b_1 1 sg13g2_mux2_1 1 sg13g2_buf_4 1
}
set spare_tie_high {sg13g2_sdfrbp_1/RESET_B}
set spare_tie_fanout 8
set spare_rows 3
# Lattice pitch, the fill-in aim that leaves 20 um of the 200 um reach for the island's own size, and the
# closest two lattice islands may stand
set spare_pitch 170.0
set spare_reach 180.0
set spare_min_gap 85.0
set spare_sample 10.0
# The lattice is completed to a square one within this reach of the walk's registers (hold_target and
# decide_walk, about 1,685 by 1,285 um on the die in r18), where islands may stand closer
set spare_tracker_point {1685.0 1285.0}
set spare_tracker_zone 450.0
set spare_tracker_gap 60.0

# Package
# A part for another package reads its pad table and floorplan sizes from a file of its own, which sets
# them over the first part's above.
if {[info exists ::env(PACKAGE)] && $::env(PACKAGE) ne ""} {
    source flow/package_$::env(PACKAGE).tcl
}
