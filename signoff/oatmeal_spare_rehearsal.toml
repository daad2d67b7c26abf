include = ["signoff/oatmeal.limits.toml", "signoff/oatmeal_chip.toml", "signoff/oatmeal_chip_banks.toml", "signoff/oatmeal_chip_power.toml"]
name = "oatmeal-spare-rehearsal"
design = "design_walk.json"
patience = 3

# Rehearsal of a metal-only change on release 1.3
# Two spare inverters of one island go in series into a functional net, by metal and vias alone, on a
# copy of 1.3's final database. Only frozen and equiv are run on it, and it ships no layout.
[vars]
flow = "build/spare/rehearsal"
start = "build/spare/flow/final_openroad.odb"

[files]
synth = "build/spare/flow/synth.v"
odb = "$flow/final_openroad.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change: the spare inverters' inputs are cut from their tie and joined into the net, and no cell, fill cell or clock tree cell is added, removed or moved"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the spare islands are placed after the floorplan and have no RTL; the two inverters that the rehearsal puts in series into one net keep its function, and every other spare is tied and drives nothing"
