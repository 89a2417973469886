# Placement picture

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $kit/lef/sg13g2_io.lef
read_lef $kit/lef/bondpad_70x70.lef
read_lef $kit/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_lef $kit/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(DEF)

# Show the cells and macros without the grid, with the placement density
# or, for a routed layout, the signal layers
set routed [info exists ::env(PICTURE_LAYERS)]
set options {}
foreach {control value} {
    Layers/* false
    Nets/Power false
    Nets/Ground false
    Instances/* true
    Misc/Instances/Names false
} {
    lappend options -display_option [list $control $value]
}
if {$routed} {
    lappend options -display_option [list Instances/Physical/* false]
    foreach layer $::env(PICTURE_LAYERS) {
        lappend options -display_option [list Layers/$layer true]
    }
} else {
    lappend options -display_option [list Layers/Metal1 true]
    lappend options -display_option [list {Heat Maps/Placement Density} true]
}
save_image -resolution 7 {*}$options $::env(PICTURE)
