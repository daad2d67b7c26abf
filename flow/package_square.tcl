# Package of the square part (release 1.5)
# Read by flow/config.tcl when PACKAGE is square. Only the pad table and the floorplan's sizes differ from
# the first part; every other setting stays the first part's.

# Pad table
# Each edge lists its pads counterclockwise: the bottom left to right, the right edge bottom to top, the
# top right to left and the left edge top to bottom. Supply pads go by instance, signal pads by port.
# The supply pads keep the first part's instance names.
set pad_ring {
    bottom {
        nand_io[0] nand_io[1] nand_io[2] nand_io[3] nand_io[4] nand_io[5] nand_io[6] nand_io[7] nand_dqs
        u_iovdd_nand u_iovss_nand u_vdd_top_0 u_vss_top_0
        nand_we_n nand_re_n nand_cle nand_ale nand_wp_n nand_ce_n[0] nand_ce_n[1] nand_rb_n[0] nand_rb_n[1]
    }
    right {
        clk_host host_wvalid host_wready host_rvalid host_rready
        host_data[0] host_data[1] host_data[2] host_data[3] host_data[4] host_data[5] host_data[6] host_data[7]
        u_iovdd_host u_iovss_host u_vdd_right u_vss_right
        host_data[8] host_data[9] host_data[10] host_data[11] host_data[12] host_data[13] host_data[14] host_data[15]
    }
    top {
        clk_ring ring_sdi u_iovdd_right u_iovss_right u_vdd_top_1 u_vss_top_1 ring_upd ring_sdo
    }
    left {
        u_iovdd_left u_iovss_left u_vdd_left u_vss_left clk_core clk_nand rst_n test_mode scan_en
    }
}

# Core and die
# A core of whole sites and rows whose die stays within the specification's area goal of 7,660,000 um2,
# with the first part's 360 um from the die edge to the core on each side. The rows start on the row
# grid, 362.88 um from the die's bottom edge.
set core_sites 4264
set core_rows 540

# Macros, by place in um from the core's lower left corner
# Buffers in two rows of two facing one channel: the lower row flipped (MX) with its pins up, the upper
# row as drawn with its pins down. History banks in two rows of two against the top edge, pins down.
# Each list runs in instance order.
set buffer_places {
    287.52 102.06 MX  1073.28 102.06 MX
    287.52 563.22 R0  1073.28 563.22 R0
}
set history_places {
    198.72 1534.68 R0  1063.20 1534.68 R0
    198.72 1848.42 R0  1063.20 1848.42 R0
}

# Clock trees
# The square core spreads the registers over two dimensions, and with the first part's 60 um leaves the
# clk_core tree came out with 2,011 buffers in 22 levels against 1.3's 1,844 in 20. Leaves of 90 um
# gather eight sinks more often, which took the tree to 1,599 buffers in 19 levels.
set cts_cluster_diameter 90

# Spare islands: the lattice is completed to a square one around the tracker's expected place
set spare_tracker_point {1383.0 1450.0}
