VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oatmeal_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4086000 1793520 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 7012 BY 1 STEP 480 0 ;
ROW ROW_282_5 CoreSite 3688320 1428840 N DO 78 BY 1 STEP 480 0 ;
ROW ROW_across_buffers CoreSite 360000 555120 N DO 7012 BY 1 STEP 480 0 ;
COMPONENTS 151 ;
    - IO_BOND_g_host_data\[0\].u_pad.u_cell bondpad_70x70 + FIXED ( 2328000 70000 ) N ;
    - IO_BOND_g_host_data\[10\].u_pad.u_cell bondpad_70x70 + FIXED ( 3291000 70000 ) N ;
    - IO_BOND_g_host_data\[11\].u_pad.u_cell bondpad_70x70 + FIXED ( 3371000 70000 ) N ;
    - IO_BOND_g_host_data\[12\].u_pad.u_cell bondpad_70x70 + FIXED ( 3451000 70000 ) N ;
    - IO_BOND_g_host_data\[13\].u_pad.u_cell bondpad_70x70 + FIXED ( 3531000 70000 ) N ;
    - IO_BOND_g_host_data\[14\].u_pad.u_cell bondpad_70x70 + FIXED ( 3611000 70000 ) N ;
    - IO_BOND_g_host_data\[15\].u_pad.u_cell bondpad_70x70 + FIXED ( 3691000 70000 ) N ;
    - IO_BOND_g_host_data\[1\].u_pad.u_cell bondpad_70x70 + FIXED ( 2408000 70000 ) N ;
    - IO_BOND_g_host_data\[2\].u_pad.u_cell bondpad_70x70 + FIXED ( 2488000 70000 ) N ;
    - IO_BOND_g_host_data\[3\].u_pad.u_cell bondpad_70x70 + FIXED ( 2568000 70000 ) N ;
    - IO_BOND_g_host_data\[4\].u_pad.u_cell bondpad_70x70 + FIXED ( 2648000 70000 ) N ;
    - IO_BOND_g_host_data\[5\].u_pad.u_cell bondpad_70x70 + FIXED ( 2728000 70000 ) N ;
    - IO_BOND_g_host_data\[6\].u_pad.u_cell bondpad_70x70 + FIXED ( 2808000 70000 ) N ;
    - IO_BOND_g_host_data\[7\].u_pad.u_cell bondpad_70x70 + FIXED ( 2888000 70000 ) N ;
    - IO_BOND_g_host_data\[8\].u_pad.u_cell bondpad_70x70 + FIXED ( 3131000 70000 ) N ;
    - IO_BOND_g_host_data\[9\].u_pad.u_cell bondpad_70x70 + FIXED ( 3211000 70000 ) N ;
    - IO_BOND_g_nand_die\[0\].u_pad_ce_n.u_cell bondpad_70x70 + FIXED ( 1608000 70000 ) N ;
    - IO_BOND_g_nand_die\[0\].u_pad_rb_n.u_cell bondpad_70x70 + FIXED ( 1768000 70000 ) N ;
    - IO_BOND_g_nand_die\[1\].u_pad_ce_n.u_cell bondpad_70x70 + FIXED ( 1688000 70000 ) N ;
    - IO_BOND_g_nand_die\[1\].u_pad_rb_n.u_cell bondpad_70x70 + FIXED ( 1848000 70000 ) N ;
    - IO_BOND_g_nand_io\[0\].u_pad.u_cell bondpad_70x70 + FIXED ( 325000 70000 ) N ;
    - IO_BOND_g_nand_io\[1\].u_pad.u_cell bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - IO_BOND_g_nand_io\[2\].u_pad.u_cell bondpad_70x70 + FIXED ( 485000 70000 ) N ;
    - IO_BOND_g_nand_io\[3\].u_pad.u_cell bondpad_70x70 + FIXED ( 565000 70000 ) N ;
    - IO_BOND_g_nand_io\[4\].u_pad.u_cell bondpad_70x70 + FIXED ( 645000 70000 ) N ;
    - IO_BOND_g_nand_io\[5\].u_pad.u_cell bondpad_70x70 + FIXED ( 725000 70000 ) N ;
    - IO_BOND_g_nand_io\[6\].u_pad.u_cell bondpad_70x70 + FIXED ( 805000 70000 ) N ;
    - IO_BOND_g_nand_io\[7\].u_pad.u_cell bondpad_70x70 + FIXED ( 885000 70000 ) N ;
    - IO_BOND_u_iovdd_host.u_cell bondpad_70x70 + FIXED ( 2969000 70000 ) N ;
    - IO_BOND_u_iovdd_left.u_cell bondpad_70x70 + FIXED ( 70000 477000 ) FW ;
    - IO_BOND_u_iovdd_nand.u_cell bondpad_70x70 + FIXED ( 1046000 70000 ) N ;
    - IO_BOND_u_iovdd_right.u_cell bondpad_70x70 + FIXED ( 3946000 357000 ) W ;
    - IO_BOND_u_iovss_host.u_cell bondpad_70x70 + FIXED ( 3050000 70000 ) N ;
    - IO_BOND_u_iovss_left.u_cell bondpad_70x70 + FIXED ( 70000 605000 ) FW ;
    - IO_BOND_u_iovss_nand.u_cell bondpad_70x70 + FIXED ( 1127000 70000 ) N ;
    - IO_BOND_u_iovss_right.u_cell bondpad_70x70 + FIXED ( 3946000 501000 ) W ;
    - IO_BOND_u_pad_clk_core.u_cell bondpad_70x70 + FIXED ( 70000 734000 ) FW ;
    - IO_BOND_u_pad_clk_host.u_cell bondpad_70x70 + FIXED ( 1928000 70000 ) N ;
    - IO_BOND_u_pad_clk_nand.u_cell bondpad_70x70 + FIXED ( 70000 349000 ) FW ;
    - IO_BOND_u_pad_clk_ring.u_cell bondpad_70x70 + FIXED ( 3946000 645000 ) W ;
    - IO_BOND_u_pad_host_rready.u_cell bondpad_70x70 + FIXED ( 2248000 70000 ) N ;
    - IO_BOND_u_pad_host_rvalid.u_cell bondpad_70x70 + FIXED ( 2168000 70000 ) N ;
    - IO_BOND_u_pad_host_wready.u_cell bondpad_70x70 + FIXED ( 2088000 70000 ) N ;
    - IO_BOND_u_pad_host_wvalid.u_cell bondpad_70x70 + FIXED ( 2008000 70000 ) N ;
    - IO_BOND_u_pad_nand_ale.u_cell bondpad_70x70 + FIXED ( 1368000 70000 ) N ;
    - IO_BOND_u_pad_nand_cle.u_cell bondpad_70x70 + FIXED ( 1448000 70000 ) N ;
    - IO_BOND_u_pad_nand_dqs.u_cell bondpad_70x70 + FIXED ( 965000 70000 ) N ;
    - IO_BOND_u_pad_nand_re_n.u_cell bondpad_70x70 + FIXED ( 1288000 70000 ) N ;
    - IO_BOND_u_pad_nand_we_n.u_cell bondpad_70x70 + FIXED ( 1208000 70000 ) N ;
    - IO_BOND_u_pad_nand_wp_n.u_cell bondpad_70x70 + FIXED ( 1528000 70000 ) N ;
    - IO_BOND_u_pad_ring_sdi.u_cell bondpad_70x70 + FIXED ( 3946000 790000 ) W ;
    - IO_BOND_u_pad_ring_sdo.u_cell bondpad_70x70 + FIXED ( 3946000 1366000 ) W ;
    - IO_BOND_u_pad_ring_upd.u_cell bondpad_70x70 + FIXED ( 3946000 1222000 ) W ;
    - IO_BOND_u_pad_rst_n.u_cell bondpad_70x70 + FIXED ( 70000 1118000 ) FW ;
    - IO_BOND_u_pad_scan_en.u_cell bondpad_70x70 + FIXED ( 70000 1374000 ) FW ;
    - IO_BOND_u_pad_test_mode.u_cell bondpad_70x70 + FIXED ( 70000 1246000 ) FW ;
    - IO_BOND_u_vdd_left.u_cell bondpad_70x70 + FIXED ( 70000 862000 ) FW ;
    - IO_BOND_u_vdd_right.u_cell bondpad_70x70 + FIXED ( 3946000 934000 ) W ;
    - IO_BOND_u_vdd_top_0.u_cell bondpad_70x70 + FIXED ( 1286000 1653000 ) FS ;
    - IO_BOND_u_vdd_top_1.u_cell bondpad_70x70 + FIXED ( 2649000 1653000 ) FS ;
    - IO_BOND_u_vss_left.u_cell bondpad_70x70 + FIXED ( 70000 990000 ) FW ;
    - IO_BOND_u_vss_right.u_cell bondpad_70x70 + FIXED ( 3946000 1078000 ) W ;
    - IO_BOND_u_vss_top_0.u_cell bondpad_70x70 + FIXED ( 1367000 1653000 ) FS ;
    - IO_BOND_u_vss_top_1.u_cell bondpad_70x70 + FIXED ( 2730000 1653000 ) FS ;
    - g_host_data\[0\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2323000 140000 ) N ;
    - g_host_data\[10\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3286000 140000 ) N ;
    - g_host_data\[11\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3366000 140000 ) N ;
    - g_host_data\[12\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3446000 140000 ) N ;
    - g_host_data\[13\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3526000 140000 ) N ;
    - g_host_data\[14\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3606000 140000 ) N ;
    - g_host_data\[15\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3686000 140000 ) N ;
    - g_host_data\[1\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2403000 140000 ) N ;
    - g_host_data\[2\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2483000 140000 ) N ;
    - g_host_data\[3\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2563000 140000 ) N ;
    - g_host_data\[4\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2643000 140000 ) N ;
    - g_host_data\[5\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2723000 140000 ) N ;
    - g_host_data\[6\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2803000 140000 ) N ;
    - g_host_data\[7\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 2883000 140000 ) N ;
    - g_host_data\[8\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3126000 140000 ) N ;
    - g_host_data\[9\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 3206000 140000 ) N ;
    - g_nand_die\[0\].u_pad_ce_n.u_cell sg13g2_IOPadOut16mA + FIXED ( 1603000 140000 ) N ;
    - g_nand_die\[0\].u_pad_rb_n.u_cell sg13g2_IOPadIn + FIXED ( 1763000 140000 ) N ;
    - g_nand_die\[1\].u_pad_ce_n.u_cell sg13g2_IOPadOut16mA + FIXED ( 1683000 140000 ) N ;
    - g_nand_die\[1\].u_pad_rb_n.u_cell sg13g2_IOPadIn + FIXED ( 1843000 140000 ) N ;
    - g_nand_io\[0\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 320000 140000 ) N ;
    - g_nand_io\[1\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 400000 140000 ) N ;
    - g_nand_io\[2\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 480000 140000 ) N ;
    - g_nand_io\[3\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 560000 140000 ) N ;
    - g_nand_io\[4\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 640000 140000 ) N ;
    - g_nand_io\[5\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 720000 140000 ) N ;
    - g_nand_io\[6\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 800000 140000 ) N ;
    - g_nand_io\[7\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 880000 140000 ) N ;
    - u_iovdd_host.u_cell sg13g2_IOPadIOVdd + FIXED ( 2964000 140000 ) N ;
    - u_iovdd_left.u_cell sg13g2_IOPadIOVdd + FIXED ( 140000 472000 ) FW ;
    - u_iovdd_nand.u_cell sg13g2_IOPadIOVdd + FIXED ( 1041000 140000 ) N ;
    - u_iovdd_right.u_cell sg13g2_IOPadIOVdd + FIXED ( 3766000 352000 ) W ;
    - u_iovss_host.u_cell sg13g2_IOPadIOVss + FIXED ( 3045000 140000 ) N ;
    - u_iovss_left.u_cell sg13g2_IOPadIOVss + FIXED ( 140000 600000 ) FW ;
    - u_iovss_nand.u_cell sg13g2_IOPadIOVss + FIXED ( 1122000 140000 ) N ;
    - u_iovss_right.u_cell sg13g2_IOPadIOVss + FIXED ( 3766000 496000 ) W ;
    - u_pad_clk_core.u_cell sg13g2_IOPadIn + FIXED ( 140000 729000 ) FW ;
    - u_pad_clk_host.u_cell sg13g2_IOPadIn + FIXED ( 1923000 140000 ) N ;
    - u_pad_clk_nand.u_cell sg13g2_IOPadIn + FIXED ( 140000 344000 ) FW ;
    - u_pad_clk_ring.u_cell sg13g2_IOPadIn + FIXED ( 3766000 640000 ) W ;
    - u_pad_host_rready.u_cell sg13g2_IOPadIn + FIXED ( 2243000 140000 ) N ;
    - u_pad_host_rvalid.u_cell sg13g2_IOPadOut16mA + FIXED ( 2163000 140000 ) N ;
    - u_pad_host_wready.u_cell sg13g2_IOPadOut16mA + FIXED ( 2083000 140000 ) N ;
    - u_pad_host_wvalid.u_cell sg13g2_IOPadIn + FIXED ( 2003000 140000 ) N ;
    - u_pad_nand_ale.u_cell sg13g2_IOPadOut16mA + FIXED ( 1363000 140000 ) N ;
    - u_pad_nand_cle.u_cell sg13g2_IOPadOut16mA + FIXED ( 1443000 140000 ) N ;
    - u_pad_nand_dqs.u_cell sg13g2_IOPadInOut16mA + FIXED ( 960000 140000 ) N ;
    - u_pad_nand_re_n.u_cell sg13g2_IOPadOut16mA + FIXED ( 1283000 140000 ) N ;
    - u_pad_nand_we_n.u_cell sg13g2_IOPadOut16mA + FIXED ( 1203000 140000 ) N ;
    - u_pad_nand_wp_n.u_cell sg13g2_IOPadOut16mA + FIXED ( 1523000 140000 ) N ;
    - u_pad_ring_sdi.u_cell sg13g2_IOPadIn + FIXED ( 3766000 785000 ) W ;
    - u_pad_ring_sdo.u_cell sg13g2_IOPadOut16mA + FIXED ( 3766000 1361000 ) W ;
    - u_pad_ring_upd.u_cell sg13g2_IOPadIn + FIXED ( 3766000 1217000 ) W ;
    - u_pad_rst_n.u_cell sg13g2_IOPadIn + FIXED ( 140000 1113000 ) FW ;
    - u_pad_scan_en.u_cell sg13g2_IOPadIn + FIXED ( 140000 1369000 ) FW ;
    - u_pad_test_mode.u_cell sg13g2_IOPadIn + FIXED ( 140000 1241000 ) FW ;
    - u_vdd_left.u_cell sg13g2_IOPadVdd + FIXED ( 140000 857000 ) FW ;
    - u_vdd_right.u_cell sg13g2_IOPadVdd + FIXED ( 3766000 929000 ) W ;
    - u_vdd_top_0.u_cell sg13g2_IOPadVdd + FIXED ( 1281000 1473000 ) FS ;
    - u_vdd_top_1.u_cell sg13g2_IOPadVdd + FIXED ( 2644000 1473000 ) FS ;
    - u_vss_left.u_cell sg13g2_IOPadVss + FIXED ( 140000 985000 ) FW ;
    - u_vss_right.u_cell sg13g2_IOPadVss + FIXED ( 3766000 1073000 ) W ;
    - u_vss_top_0.u_cell sg13g2_IOPadVss + FIXED ( 1362000 1473000 ) FS ;
    - u_vss_top_1.u_cell sg13g2_IOPadVss + FIXED ( 2725000 1473000 ) FS ;
    - u_core.g_buf\[0\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 484800 461160 ) FS ;
    - u_core.g_buf\[1\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1295040 461160 ) N ;
    - u_core.g_buf\[2\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2105280 461160 ) FS ;
    - u_core.g_buf\[3\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2915520 461160 ) FS ;
    - u_core.g_hist\[0\].u_hist.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 405600 1239840 ) N ;
    - u_core.g_hist\[1\].u_hist.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1235520 1239840 ) N ;
    - u_core.g_hist\[2\].u_hist.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2065440 1239840 ) N ;
    - u_core.g_hist\[3\].u_hist.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2895840 1239840 ) N ;
    - u_core.chain0_flop0 sg13g2_sdfrbpq_1 + PLACED ( 600000 400680 ) N ;
    - scan_out_0 sg13g2_a21o_1 + PLACED ( 620160 400680 ) N ;
    - u_core.chain1_flop0 sg13g2_sdfrbpq_1 + PLACED ( 640320 400680 ) N ;
    - u_core.chain1_flop1 sg13g2_sdfrbpq_1 + PLACED ( 660480 400680 ) N ;
    - u_core.chain1_flop2 sg13g2_sdfrbpq_1 + PLACED ( 680640 400680 ) N ;
    - scan_out_1 sg13g2_a21o_1 + PLACED ( 700800 400680 ) N ;
    - u_core.chain2_flop0 sg13g2_sdfrbpq_1 + PLACED ( 720960 400680 ) N ;
    - u_core.chain2_flop1 sg13g2_sdfrbpq_1 + PLACED ( 741120 400680 ) N ;
    - u_core.chain2_flop2 sg13g2_sdfrbpq_1 + PLACED ( 761280 400680 ) N ;
    - scan_out_2 sg13g2_a21o_1 + PLACED ( 781440 400680 ) N ;
    - u_core.chain3_flop0 sg13g2_sdfrbpq_1 + PLACED ( 801600 400680 ) N ;
    - u_core.chain3_flop1 sg13g2_sdfrbpq_1 + PLACED ( 821760 400680 ) N ;
    - u_core.chain3_flop2 sg13g2_sdfrbpq_1 + PLACED ( 841920 400680 ) N ;
    - scan_out_3 sg13g2_a21o_1 + PLACED ( 862080 400680 ) N ;
    - u_core.stray_buffer sg13g2_buf_1 + PLACED ( 480000 476280 ) N ;
END COMPONENTS
PINS 52 ;
    - IOVDD + NET IOVDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INPUT + USE GROUND ;
    - clk_core + NET clk_core + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - clk_host + NET clk_host + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - clk_nand + NET clk_nand + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - clk_ring + NET clk_ring + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - host_data\[0\] + NET host_data\[0\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[10\] + NET host_data\[10\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[11\] + NET host_data\[11\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[12\] + NET host_data\[12\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[13\] + NET host_data\[13\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[14\] + NET host_data\[14\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[15\] + NET host_data\[15\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[1\] + NET host_data\[1\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[2\] + NET host_data\[2\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[3\] + NET host_data\[3\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[4\] + NET host_data\[4\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[5\] + NET host_data\[5\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[6\] + NET host_data\[6\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[7\] + NET host_data\[7\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[8\] + NET host_data\[8\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_data\[9\] + NET host_data\[9\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - host_rready + NET host_rready + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - host_rvalid + NET host_rvalid + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - host_wready + NET host_wready + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - host_wvalid + NET host_wvalid + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - nand_ale + NET nand_ale + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - nand_ce_n\[0\] + NET nand_ce_n\[0\] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - nand_ce_n\[1\] + NET nand_ce_n\[1\] + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - nand_cle + NET nand_cle + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - nand_dqs + NET nand_dqs + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[0\] + NET nand_io\[0\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[1\] + NET nand_io\[1\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[2\] + NET nand_io\[2\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[3\] + NET nand_io\[3\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[4\] + NET nand_io\[4\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[5\] + NET nand_io\[5\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[6\] + NET nand_io\[6\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_io\[7\] + NET nand_io\[7\] + SPECIAL + DIRECTION INOUT + USE SIGNAL ;
    - nand_rb_n\[0\] + NET nand_rb_n\[0\] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - nand_rb_n\[1\] + NET nand_rb_n\[1\] + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - nand_re_n + NET nand_re_n + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - nand_we_n + NET nand_we_n + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - nand_wp_n + NET nand_wp_n + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_sdi + NET ring_sdi + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - ring_sdo + NET ring_sdo + SPECIAL + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_upd + NET ring_upd + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + SPECIAL + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 68 ;
    - clk_core ( PIN clk_core ) ( u_pad_clk_core.u_cell pad ) ( IO_BOND_u_pad_clk_core.u_cell pad ) + USE SIGNAL ;
    - clk_host ( PIN clk_host ) ( u_pad_clk_host.u_cell pad ) ( IO_BOND_u_pad_clk_host.u_cell pad ) + USE SIGNAL ;
    - clk_nand ( PIN clk_nand ) ( u_pad_clk_nand.u_cell pad ) ( IO_BOND_u_pad_clk_nand.u_cell pad ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( u_pad_clk_ring.u_cell pad ) ( IO_BOND_u_pad_clk_ring.u_cell pad ) + USE SIGNAL ;
    - host_data\[0\] ( PIN host_data\[0\] ) ( g_host_data\[0\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[10\] ( PIN host_data\[10\] ) ( g_host_data\[10\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[10\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[11\] ( PIN host_data\[11\] ) ( g_host_data\[11\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[11\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[12\] ( PIN host_data\[12\] ) ( g_host_data\[12\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[12\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[13\] ( PIN host_data\[13\] ) ( g_host_data\[13\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[13\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[14\] ( PIN host_data\[14\] ) ( g_host_data\[14\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[14\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[15\] ( PIN host_data\[15\] ) ( g_host_data\[15\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[15\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[1\] ( PIN host_data\[1\] ) ( g_host_data\[1\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[1\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[2\] ( PIN host_data\[2\] ) ( g_host_data\[2\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[2\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[3\] ( PIN host_data\[3\] ) ( g_host_data\[3\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[3\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[4\] ( PIN host_data\[4\] ) ( g_host_data\[4\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[4\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[5\] ( PIN host_data\[5\] ) ( g_host_data\[5\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[5\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[6\] ( PIN host_data\[6\] ) ( g_host_data\[6\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[6\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[7\] ( PIN host_data\[7\] ) ( g_host_data\[7\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[7\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[8\] ( PIN host_data\[8\] ) ( g_host_data\[8\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[8\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_data\[9\] ( PIN host_data\[9\] ) ( g_host_data\[9\].u_pad.u_cell pad ) ( IO_BOND_g_host_data\[9\].u_pad.u_cell pad ) + USE SIGNAL ;
    - host_rready ( PIN host_rready ) ( u_pad_host_rready.u_cell pad ) ( IO_BOND_u_pad_host_rready.u_cell pad ) + USE SIGNAL ;
    - host_rvalid ( PIN host_rvalid ) ( u_pad_host_rvalid.u_cell pad ) ( IO_BOND_u_pad_host_rvalid.u_cell pad ) + USE SIGNAL ;
    - host_wready ( PIN host_wready ) ( u_pad_host_wready.u_cell pad ) ( IO_BOND_u_pad_host_wready.u_cell pad ) + USE SIGNAL ;
    - host_wvalid ( PIN host_wvalid ) ( u_pad_host_wvalid.u_cell pad ) ( IO_BOND_u_pad_host_wvalid.u_cell pad ) + USE SIGNAL ;
    - nand_ale ( PIN nand_ale ) ( u_pad_nand_ale.u_cell pad ) ( IO_BOND_u_pad_nand_ale.u_cell pad ) + USE SIGNAL ;
    - nand_ce_n\[0\] ( PIN nand_ce_n\[0\] ) ( g_nand_die\[0\].u_pad_ce_n.u_cell pad ) ( IO_BOND_g_nand_die\[0\].u_pad_ce_n.u_cell pad ) + USE SIGNAL ;
    - nand_ce_n\[1\] ( PIN nand_ce_n\[1\] ) ( g_nand_die\[1\].u_pad_ce_n.u_cell pad ) ( IO_BOND_g_nand_die\[1\].u_pad_ce_n.u_cell pad ) + USE SIGNAL ;
    - nand_cle ( PIN nand_cle ) ( u_pad_nand_cle.u_cell pad ) ( IO_BOND_u_pad_nand_cle.u_cell pad ) + USE SIGNAL ;
    - nand_dqs ( PIN nand_dqs ) ( u_pad_nand_dqs.u_cell pad ) ( IO_BOND_u_pad_nand_dqs.u_cell pad ) + USE SIGNAL ;
    - nand_io\[0\] ( PIN nand_io\[0\] ) ( g_nand_io\[0\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io\[1\] ( PIN nand_io\[1\] ) ( g_nand_io\[1\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[1\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io\[2\] ( PIN nand_io\[2\] ) ( g_nand_io\[2\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[2\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io\[3\] ( PIN nand_io\[3\] ) ( g_nand_io\[3\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[3\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io\[4\] ( PIN nand_io\[4\] ) ( g_nand_io\[4\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[4\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io\[5\] ( PIN nand_io\[5\] ) ( g_nand_io\[5\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[5\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io\[6\] ( PIN nand_io\[6\] ) ( g_nand_io\[6\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[6\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io\[7\] ( PIN nand_io\[7\] ) ( g_nand_io\[7\].u_pad.u_cell pad ) ( IO_BOND_g_nand_io\[7\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_rb_n\[0\] ( PIN nand_rb_n\[0\] ) ( g_nand_die\[0\].u_pad_rb_n.u_cell pad ) ( IO_BOND_g_nand_die\[0\].u_pad_rb_n.u_cell pad ) + USE SIGNAL ;
    - nand_rb_n\[1\] ( PIN nand_rb_n\[1\] ) ( g_nand_die\[1\].u_pad_rb_n.u_cell pad ) ( IO_BOND_g_nand_die\[1\].u_pad_rb_n.u_cell pad ) + USE SIGNAL ;
    - nand_re_n ( PIN nand_re_n ) ( u_pad_nand_re_n.u_cell pad ) ( IO_BOND_u_pad_nand_re_n.u_cell pad ) + USE SIGNAL ;
    - nand_we_n ( PIN nand_we_n ) ( u_pad_nand_we_n.u_cell pad ) ( IO_BOND_u_pad_nand_we_n.u_cell pad ) + USE SIGNAL ;
    - nand_wp_n ( PIN nand_wp_n ) ( u_pad_nand_wp_n.u_cell pad ) ( IO_BOND_u_pad_nand_wp_n.u_cell pad ) + USE SIGNAL ;
    - ring_sdi ( PIN ring_sdi ) ( u_pad_ring_sdi.u_cell pad ) ( IO_BOND_u_pad_ring_sdi.u_cell pad ) + USE SIGNAL ;
    - ring_sdo ( PIN ring_sdo ) ( u_pad_ring_sdo.u_cell pad ) ( IO_BOND_u_pad_ring_sdo.u_cell pad ) + USE SIGNAL ;
    - ring_upd ( PIN ring_upd ) ( u_pad_ring_upd.u_cell pad ) ( IO_BOND_u_pad_ring_upd.u_cell pad ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_pad_rst_n.u_cell pad ) ( IO_BOND_u_pad_rst_n.u_cell pad ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_pad_scan_en.u_cell pad ) ( IO_BOND_u_pad_scan_en.u_cell pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode.u_cell pad ) ( IO_BOND_u_pad_test_mode.u_cell pad ) + USE SIGNAL ;
    - scan_in_0 ( g_host_data\[0\].u_pad.u_cell p2c ) ( u_core.chain0_flop0 SCD ) + USE SIGNAL ;
    - scan_enable ( u_core.chain0_flop0 SCE ) ( u_core.chain1_flop0 SCE ) ( u_core.chain1_flop1 SCE ) ( u_core.chain1_flop2 SCE ) ( u_core.chain2_flop0 SCE ) ( u_core.chain2_flop1 SCE ) ( u_core.chain2_flop2 SCE ) ( u_core.chain3_flop0 SCE ) ( u_core.chain3_flop1 SCE ) ( u_core.chain3_flop2 SCE ) ( u_pad_scan_en.u_cell p2c ) + USE SIGNAL ;
    - u_core.chain0_flop0_q ( u_core.chain0_flop0 Q ) ( scan_out_0 A2 ) + USE SIGNAL ;
    - test_mode_core ( scan_out_0 A1 ) ( scan_out_1 A1 ) ( scan_out_2 A1 ) ( scan_out_3 A1 ) ( u_pad_test_mode.u_cell p2c ) + USE SIGNAL ;
    - scan_out_0 ( scan_out_0 X ) ( g_host_data\[4\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - scan_in_1 ( g_host_data\[1\].u_pad.u_cell p2c ) ( u_core.chain1_flop0 SCD ) + USE SIGNAL ;
    - u_core.chain1_flop0_q ( u_core.chain1_flop0 Q ) ( u_core.chain1_flop1 SCD ) + USE SIGNAL ;
    - u_core.chain1_flop1_q ( u_core.chain1_flop1 Q ) ( u_core.chain1_flop2 SCD ) + USE SIGNAL ;
    - u_core.chain1_flop2_q ( u_core.chain1_flop2 Q ) ( scan_out_1 A2 ) + USE SIGNAL ;
    - scan_out_1 ( scan_out_1 X ) ( g_host_data\[5\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - scan_in_2 ( g_host_data\[2\].u_pad.u_cell p2c ) ( u_core.chain2_flop0 SCD ) + USE SIGNAL ;
    - u_core.chain2_flop0_q ( u_core.chain2_flop0 Q ) ( u_core.chain2_flop1 SCD ) + USE SIGNAL ;
    - u_core.chain2_flop1_q ( u_core.chain2_flop1 Q ) ( u_core.chain2_flop2 SCD ) + USE SIGNAL ;
    - u_core.chain2_flop2_q ( u_core.chain2_flop2 Q ) ( scan_out_2 A2 ) + USE SIGNAL ;
    - scan_out_2 ( scan_out_2 X ) ( g_host_data\[6\].u_pad.u_cell c2p ) + USE SIGNAL ;
    - scan_in_3 ( g_host_data\[3\].u_pad.u_cell p2c ) ( u_core.chain3_flop0 SCD ) + USE SIGNAL ;
    - u_core.chain3_flop0_q ( u_core.chain3_flop0 Q ) ( u_core.chain3_flop1 SCD ) + USE SIGNAL ;
    - u_core.chain3_flop1_q ( u_core.chain3_flop1 Q ) ( u_core.chain3_flop2 SCD ) + USE SIGNAL ;
    - u_core.chain3_flop2_q ( u_core.chain3_flop2 Q ) ( scan_out_3 A2 ) + USE SIGNAL ;
    - scan_out_3 ( scan_out_3 X ) ( g_host_data\[7\].u_pad.u_cell c2p ) + USE SIGNAL ;
END NETS
END DESIGN
