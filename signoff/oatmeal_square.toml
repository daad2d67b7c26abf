include = ["signoff/oatmeal_square.limits.toml", "signoff/oatmeal_chip.toml", "signoff/oatmeal_chip_banks.toml"]
name = "oatmeal-square"
design = "design_edge.json"
patience = 3

# Release 1.5: release 1.4's function laid out in the square die of the second package
[vars]
flow = "build/square/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final_openroad.odb"
gds = "$flow/final.gds"

# Supply pads feed the core ring, one pair on each edge: each source sits on the pad's own stub to the
# ring, as flow/feed_points.tcl finds it in the square part's database
[power]
sources.VDD = [["TopMetal2", 300.75, 1862.0], ["TopMetal2", 2466.25, 1645.0], ["TopMetal2", 1406.5, 300.75], ["TopMetal2", 1225.5, 2464.25]]
sources.VSS = [["TopMetal2", 310.0, 1612.7], ["TopMetal2", 2457.0, 1716.7], ["TopMetal1", 1496.0, 310.0], ["TopMetal1", 957.0, 2455.0]]

# Spare cells
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the spare islands are placed after the floorplan and have no RTL: every spare input is tied low or high through the island's own tie cells, the spare flip-flops' clocks are tied low, and no spare output is connected, so no spare reaches a register, port or macro of the design"
