# Power and static IR drop of the square part at the slow corner
# The main configuration analyses the drop at the typical corner only; run this one with --only power,ir.
include = "signoff/oatmeal_square.toml"

[power]
corner = "slow_1p08V_125C"
