# Placed views

read_db $::env(DATABASE)

# Write the DEF for sign-off
if {[info exists ::env(DEF)]} {
    write_def $::env(DEF)
}

# Write the netlist for the equivalence check, without the pad ring's
# fillers, bond pads and supply pads, which hold no logic
if {[info exists ::env(NETLIST)]} {
    write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} $::env(NETLIST)
}
