include = ["signoff/oatmeal.limits.toml", "signoff/oatmeal_chip.toml", "signoff/oatmeal_chip_banks.toml", "signoff/oatmeal_chip_power.toml", "signoff/oatmeal_walk_except.toml"]
name = "oatmeal-walk"
design = "design_walk.json"
patience = 3

# Release 1.2: the walk ECO on the routed layout of release 1.1
# The ECO's layout folder, and release 1.1's final database that the ECO starts from
[vars]
flow = "build/walk/flow"
start = "build/flow/final_openroad.odb"

[files]
synth = "$flow/synth.v"
odb = "$flow/final_openroad.odb"
gds = "$flow/final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO replaces the next-state logic of the tracker's hold_target and decide_walk registers: the old gates of those cones drive nothing afterwards and are removed (signoff/oatmeal_walk_except.toml)"
