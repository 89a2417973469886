# Chip synthesis

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set netlist $::env(SYNTH_NETLIST)
set threads $::env(SYNTH_THREADS)

set_thread_count $threads

# Slow corner libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# Take wire estimates from the technology, not the wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef

# Keep the pad cells out of logic mapping, or they are used as buffers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Hold every register of the source, stored true, so that sign-off can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the sources named in the file list
set sources {}
set list [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    lappend sources $line
}
close $list
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top sumo_topaz {*}$parameters {*}$sources
link_design sumo_topaz

# Keep every pad, also those whose core side is not used yet
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]

# Keep the reset bypass muxes as instantiated, so the raw reset reaches no
# functional reset pin through a restructured mux
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *]

read_sdc $::env(SYNTH_SDC)

# Build for the slow corner clocks
file mkdir $::env(SYNTH_STAGES)
synthesize -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 5
report_wns
report_tns

write_netlist $netlist
