# Cells added before global routing

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] pad_diodes.tcl]

# Legalize the new cells
global_connect
detailed_placement
check_placement -verbose
