name,figure,value
sumo_topaz,bench_latency_cycles,45006
sumo_topaz,bench_peak_end_ns,2.81544e+06
sumo_topaz,bench_peak_start_ns,2.37886e+06
sumo_topaz,bench_user_mbps,56.38
sumo_topaz,cell_area_um2,1.30509e+06
sumo_topaz,core_area_um2,1.22092e+07
sumo_topaz,die_area_um2,1.78771e+07
sumo_topaz,excepted_endpoints,10649
sumo_topaz,exceptions,32
sumo_topaz,hold_slack_ns,0.073268
sumo_topaz,latency_spread_cycles,0
sumo_topaz,max_delays_ns,11.11
sumo_topaz,period_ns,11.11
sumo_topaz,power_mw,69.0012
sumo_topaz,setup_slack_ns,0.132347
sumo_topaz,synth_cells,70225
sumo_topaz,timed_endpoints,74860
sumo_topaz,wire_length_um,6.17883e+06
