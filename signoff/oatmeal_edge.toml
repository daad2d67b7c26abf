include = ["signoff/oatmeal.limits.toml", "signoff/oatmeal_chip.toml", "signoff/oatmeal_chip_banks.toml", "signoff/oatmeal_chip_power.toml"]
name = "oatmeal-edge"
design = "design_edge.json"
patience = 3

# Release 1.4: the walk at the saturation edges, a metal-only ECO of release 1.3's layout with its spares
# The ECO's folder, and release 1.3's final database that it starts from
[vars]
flow = "build/edge/flow"
start = "build/spare/flow/final_openroad.odb"

[files]
synth = "$flow/synth.v"
odb = "$flow/final_openroad.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.4 changes only metal and vias: spare gates of 1.3 are joined to the logic by new wires, and every cell, fill, decap and tap cell included, keeps its master and place; no spare flip-flop is used, so the clock tree keeps its cells and sinks"

# Unused spare cells
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the spare islands are placed after the floorplan and have no RTL: the 32 spares that release 1.4 joins to the tracker are compared with the synthesized 1.4 RTL like any gate, and every other spare input stays tied low or high through its island's own tie cells, the spare flip-flops' clocks stay tied low, and no unused spare output is connected, so no unused spare reaches a register, port or macro of the design"
