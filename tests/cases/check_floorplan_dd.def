# Double-density part's floorplan (its spare stage's DEF) cut down by hand to the rows at the core's
# bottom and top edges and the eight macros, with u_hist[2] moved ten rows down
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN oatmeal_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4086000 2220660 ) ;
ROW ROW_0 CoreSite 360000 362880 N DO 7012 BY 1 STEP 480 0 ;
ROW ROW_395_1 CoreSite 360000 1855980 FS DO 78 BY 1 STEP 480 0 ;
ROW ROW_395_2 CoreSite 1198080 1855980 FS DO 61 BY 1 STEP 480 0 ;
ROW ROW_395_3 CoreSite 2028000 1855980 FS DO 61 BY 1 STEP 480 0 ;
ROW ROW_395_4 CoreSite 2857920 1855980 FS DO 62 BY 1 STEP 480 0 ;
ROW ROW_395_5 CoreSite 3688320 1855980 FS DO 78 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_core.g_buf\[0\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 484800 461160 ) FS ;
    - u_core.g_buf\[1\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1295040 461160 ) FS ;
    - u_core.g_buf\[2\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2105280 461160 ) FS ;
    - u_core.g_buf\[3\].u_buf.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 2915520 461160 ) FS ;
    - u_core.g_hist\[0\].u_hist.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 405600 1519560 ) N ;
    - u_core.g_hist\[1\].u_hist.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1235520 1519560 ) N ;
    - u_core.g_hist\[2\].u_hist.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2065440 1481760 ) N ;
    - u_core.g_hist\[3\].u_hist.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 2895840 1519560 ) N ;
END COMPONENTS
END DESIGN
