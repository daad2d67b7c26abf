# Double-density part's package

# History banks of 1,024 words
# The view lists above were built with the first part's banks, so each of them takes the new macro's name.
set history_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set bank_views [list RM_IHPSG13_1P_512x64_c2_bm_bist $history_macro]
set lefs [string map $bank_views $lefs]
set slow_libs [string map $bank_views $slow_libs]
set fast_libs [string map $bank_views $fast_libs]
set typical_libs [string map $bank_views $typical_libs]

# Core
# The first package's bottom row keeps the die 4,086.0 um wide. The specification's die area allows 397
# rows (a die 2,220.66 um high), which hold 1.3's cells, the taller banks and about 25,000 um2 more at 53%
# utilization.
set core_height [expr {397 * 3.78}]

# Macros, by place in um from the core's lower left corner
# The first part's bands: buffers flipped (MX) with their pins up, 26 rows above the core edge, with five
# equal channels, and banks as drawn with their pins down, against the top edge with five equal gaps.
# The banks stand 306 rows up, one row lower than the first part's rule gives, because at 307 the taller
# macro would end 0.04 um above the top row. Each list runs in instance order.
set buffer_places {
    124.80 98.28 MX  935.04 98.28 MX  1745.28 98.28 MX  2555.52 98.28 MX
}
set history_places {
    45.60 1156.68 R0  875.52 1156.68 R0  1705.44 1156.68 R0  2535.84 1156.68 R0
}

# Write group at the first package's DQS pad
set write_group_table flow/write_group_dd.tsv

# Spare islands: the lattice is completed to a square one around the tracker's expected place
# The walk's registers (hold_target and decide_walk) came out about 1,725 by 1,245 um on the die in a first
# global placement with the taller banks, and at about 1,855 by 1,365 um in the first layout of the
# patched RTL, inside the same zone.
set spare_tracker_point {1725.0 1245.0}
