# Power and static IR drop of the double-density part at the fast corner
# The main configuration analyses the drop at the typical corner only; run this one with --only power,ir.
include = "signoff/oatmeal_dd.toml"

[power]
corner = "fast_1p32V_m40C"
