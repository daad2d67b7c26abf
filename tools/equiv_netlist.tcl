# Netlist of a layout stage for equivalence

read_db $::env(EQUIV_ODB)

# Write the logic only
# Bond pads, corners, I/O fillers and supply pads have no signal pins. The reference drops the supply
# pads, and the check would find no partner for them.
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_IOPadVdd sg13g2_IOPadVss
                             sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} $::env(EQUIV_NETLIST)
