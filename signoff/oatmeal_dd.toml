include = ["signoff/oatmeal_dd.limits.toml", "signoff/oatmeal_chip.toml"]
name = "oatmeal-dd"
design = "design_dd.json"
patience = 3

# Release 1.6: the double-density part, release 1.4's function with the wider block and record index,
# laid out anew in the first package with four 1,024-word history banks
[vars]
flow = "build/dd/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final_openroad.odb"
gds = "$flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Supply pads feed the core ring: each source sits on the pad's own stub to the ring, as
# flow/feed_points.tcl finds it in this part's database
[power]
sources.VDD = [["TopMetal2", 300.75, 1117.0], ["TopMetal2", 3785.25, 1216.0], ["TopMetal2", 1295.5, 1919.25], ["TopMetal2", 2658.5, 1919.25]]
sources.VSS = [["TopMetal2", 310.0, 1279.7], ["TopMetal2", 3776.0, 1400.7], ["TopMetal1", 1369.0, 1910.0], ["TopMetal1", 2732.0, 1910.0]]

# Spare cells
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the spare islands are placed after the floorplan and have no RTL: every spare input is tied low or high through the island's own tie cells, the spare flip-flops' clocks are tied low, and no spare output is connected, so no spare reaches a register, port or macro of the design"
