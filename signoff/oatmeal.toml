include = ["signoff/oatmeal.limits.toml", "signoff/oatmeal_chip.toml", "signoff/oatmeal_chip_banks.toml", "signoff/oatmeal_chip_power.toml"]
design = "design.json"
patience = 3

# The layout folder can be set for one run (-D flow=FOLDER)
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final_openroad.odb"
gds = "$flow/final.gds"
