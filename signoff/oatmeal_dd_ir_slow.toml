# Power and static IR drop of the double-density part at the slow corner
# The main configuration analyses the drop at the typical corner only; run this one with --only power,ir.
include = "signoff/oatmeal_dd.toml"

[power]
corner = "slow_1p08V_125C"
