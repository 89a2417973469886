# Sign-off database

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the final DEF with every LEF that it needs, pads and bond pads included
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70
             RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $kit/lef/$lef.lef
}
read_def $::env(DEF)
write_db $::env(DATABASE)
puts "Sign-off database written to $::env(DATABASE)"
