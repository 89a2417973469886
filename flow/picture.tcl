# Placement picture

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
read_lef $kit/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)

# Show the cells and macros without the grid
set options {}
foreach {control value} {
    Layers/* false
    Layers/Metal1 true
    Nets/Power false
    Nets/Ground false
    Instances/* true
    Misc/Instances/Names false
    {Heat Maps/Placement Density} true
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 7 {*}$options $::env(PICTURE)
