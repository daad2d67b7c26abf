include = ["signoff/oatmeal.limits.toml", "signoff/oatmeal_chip.toml", "signoff/oatmeal_chip_banks.toml", "signoff/oatmeal_chip_power.toml"]
name = "oatmeal-spare"
design = "design_walk.json"
patience = 3

# Release 1.3: release 1.2's function laid out anew with spare cell islands
# The layout folder of 1.3, and release 1.2's final database that it keeps the package of
[vars]
flow = "build/spare/flow"
start = "build/walk/flow/final_openroad.odb"

[files]
synth = "$flow/synth.v"
odb = "$flow/final_openroad.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 is a new layout of release 1.2's function, from synthesis, so only the package stays: ports, pad pin shapes, pin order and the die and core outline"

# Spare cells
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the spare islands are placed after the floorplan and have no RTL: every spare input is tied low or high through the island's own tie cells, the spare flip-flops' clocks are tied low, and no spare output is connected, so no spare reaches a register, port or macro of the design"
