# Placed timing at the slow corner

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DATABASE)
read_sdc constraints/$::env(MODE).sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# Summary
puts "Cells: [llength [get_cells *]]"
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Worst paths of each clock
foreach clock [all_clocks] {
    puts "\nWorst setup paths to [get_name $clock]"
    report_checks -path_delay max -to $clock -group_path_count 5 -format end
}
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3

# Worst hold paths, before the clock tree
report_checks -path_delay min -group_path_count 5 -format end

# Design rules
report_check_types -max_slew -max_capacitance -max_fanout -violators
