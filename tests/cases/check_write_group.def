# Cut from the write group stage's DEF by python3 tests/cases/write_group_case.py --def build/square/flow/3_0_write_group.def --table flow/write_group.tsv --out tests/cases/check_write_group.def; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oatmeal_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2767000 2765000 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 4264 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 360000 366660 FS DO 4264 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 360000 370440 N DO 4264 BY 1 STEP 480 0 ;
COMPONENTS 48 ;
    - _36187_ sg13g2_nor2_2 + FIXED ( 366720 362880 ) N ;
    - _36190_ sg13g2_nor2_2 + FIXED ( 463680 362880 ) N ;
    - _36192_ sg13g2_nor2_2 + FIXED ( 560640 362880 ) N ;
    - _36194_ sg13g2_nor2_2 + FIXED ( 656640 362880 ) N ;
    - _36196_ sg13g2_nor2_2 + FIXED ( 753600 362880 ) N ;
    - _36198_ sg13g2_nor2_2 + FIXED ( 850560 362880 ) N ;
    - _36200_ sg13g2_nor2_2 + FIXED ( 946560 362880 ) N ;
    - _36202_ sg13g2_nor2_2 + FIXED ( 1043520 362880 ) N ;
    - _36204_ sg13g2_and2_1 + FIXED ( 1119360 362880 ) N ;
    - g_nand_io\[0\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 328000 140000 ) N ;
    - g_nand_io\[1\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 425000 140000 ) N ;
    - g_nand_io\[2\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 522000 140000 ) N ;
    - g_nand_io\[3\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 618000 140000 ) N ;
    - g_nand_io\[4\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 715000 140000 ) N ;
    - g_nand_io\[5\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 812000 140000 ) N ;
    - g_nand_io\[6\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 908000 140000 ) N ;
    - g_nand_io\[7\].u_pad.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1005000 140000 ) N ;
    - u_core.u_phy.dqs_en_q$_DFF_PN0_ sg13g2_sdfrbpq_1 + FIXED ( 1122720 362880 ) N ;
    - u_core.u_phy.u_dqs_gate.u_icg sg13g2_slgcp_1 + FIXED ( 1110240 362880 ) N ;
    - u_core.u_phy.u_write_line.u_base.g_cell\[0\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1132320 370440 ) N ;
    - u_core.u_phy.u_write_line.u_base.g_cell\[1\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1137600 370440 ) N ;
    - u_core.u_phy.u_write_line.u_base.g_cell\[2\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1142880 370440 ) N ;
    - u_core.u_phy.u_write_line.u_base.g_cell\[3\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1148160 370440 ) N ;
    - u_core.u_phy.u_write_line.u_base.g_cell\[4\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1153440 370440 ) N ;
    - u_core.u_phy.u_write_line.u_select0 sg13g2_mux2_1 + FIXED ( 1147680 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_select1 sg13g2_mux2_1 + FIXED ( 1131360 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_select2 sg13g2_mux2_1 + FIXED ( 1104480 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_select3 sg13g2_mux2_1 + FIXED ( 1104480 362880 ) N ;
    - u_core.u_phy.u_write_line.u_stage0.g_cell\[0\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1153440 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage1.g_cell\[0\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1142400 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage1.g_cell\[1\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1137120 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage2.g_cell\[0\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1126080 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage2.g_cell\[1\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1120800 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage2.g_cell\[2\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1115520 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage2.g_cell\[3\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1110240 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[0\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1099200 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[1\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1093920 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[2\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1088640 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[3\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1083360 366660 ) FS ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[4\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1083360 362880 ) N ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[5\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1088640 362880 ) N ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[6\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1093920 362880 ) N ;
    - u_core.u_phy.u_write_line.u_stage3.g_cell\[7\].g_long.u_cell sg13g2_dlygate4sd3_1 + FIXED ( 1099200 362880 ) N ;
    - u_core.u_phy.write_tap\[0\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + FIXED ( 1079040 370440 ) N ;
    - u_core.u_phy.write_tap\[1\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + FIXED ( 1096800 370440 ) N ;
    - u_core.u_phy.write_tap\[2\]$_DFFE_PN0P_ sg13g2_sdfrbpq_1 + FIXED ( 1114560 370440 ) N ;
    - u_core.u_phy.write_tap\[3\]$_DFFE_PN1P_ sg13g2_sdfrbpq_1 + FIXED ( 1140480 362880 ) N ;
    - u_pad_nand_dqs.u_cell sg13g2_IOPadInOut16mA + FIXED ( 1102000 140000 ) N ;
END COMPONENTS
PINS 9 ;
    - nand_dqs + NET nand_dqs + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1142000 105000 ) N ;
    - nand_io[0] + NET nand_io[0] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 368000 105000 ) N ;
    - nand_io[1] + NET nand_io[1] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 465000 105000 ) N ;
    - nand_io[2] + NET nand_io[2] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 562000 105000 ) N ;
    - nand_io[3] + NET nand_io[3] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 658000 105000 ) N ;
    - nand_io[4] + NET nand_io[4] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 755000 105000 ) N ;
    - nand_io[5] + NET nand_io[5] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 852000 105000 ) N ;
    - nand_io[6] + NET nand_io[6] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 948000 105000 ) N ;
    - nand_io[7] + NET nand_io[7] + SPECIAL + DIRECTION INOUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 1045000 105000 ) N ;
END PINS
NETS 18 ;
    - nand_dqs ( PIN nand_dqs ) ( u_pad_nand_dqs.u_cell pad ) + USE SIGNAL ;
    - nand_io[0] ( PIN nand_io[0] ) ( g_nand_io\[0\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io[1] ( PIN nand_io[1] ) ( g_nand_io\[1\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io[2] ( PIN nand_io[2] ) ( g_nand_io\[2\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io[3] ( PIN nand_io[3] ) ( g_nand_io\[3\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io[4] ( PIN nand_io[4] ) ( g_nand_io\[4\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io[5] ( PIN nand_io[5] ) ( g_nand_io\[5\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io[6] ( PIN nand_io[6] ) ( g_nand_io\[6\].u_pad.u_cell pad ) + USE SIGNAL ;
    - nand_io[7] ( PIN nand_io[7] ) ( g_nand_io\[7\].u_pad.u_cell pad ) + USE SIGNAL ;
    - _00705_ ( g_nand_io\[0\].u_pad.u_cell c2p ) ( _36187_ Y ) + USE SIGNAL ;
    - _00708_ ( g_nand_io\[1\].u_pad.u_cell c2p ) ( _36190_ Y ) + USE SIGNAL ;
    - _00710_ ( g_nand_io\[2\].u_pad.u_cell c2p ) ( _36192_ Y ) + USE SIGNAL ;
    - _00712_ ( g_nand_io\[3\].u_pad.u_cell c2p ) ( _36194_ Y ) + USE SIGNAL ;
    - _00714_ ( g_nand_io\[4\].u_pad.u_cell c2p ) ( _36196_ Y ) + USE SIGNAL ;
    - _00716_ ( g_nand_io\[5\].u_pad.u_cell c2p ) ( _36198_ Y ) + USE SIGNAL ;
    - _00718_ ( g_nand_io\[6\].u_pad.u_cell c2p ) ( _36200_ Y ) + USE SIGNAL ;
    - _00720_ ( g_nand_io\[7\].u_pad.u_cell c2p ) ( _36202_ Y ) + USE SIGNAL ;
    - _00722_ ( u_pad_nand_dqs.u_cell c2p ) ( _36204_ X ) + USE SIGNAL ;
END NETS
END DESIGN
