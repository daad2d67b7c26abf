# Oatmeal-BCH chip, releases 1.1 to 1.5: history banks
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
