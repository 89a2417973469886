name,figure,value
sumo_topaz,bench_latency_cycles,45006
sumo_topaz,bench_peak_end_ns,2.81544e+06
sumo_topaz,bench_peak_start_ns,2.37886e+06
sumo_topaz,bench_user_mbps,56.38
sumo_topaz,cell_area_um2,1.29864e+06
sumo_topaz,core_area_um2,1.22092e+07
sumo_topaz,die_area_um2,1.78771e+07
sumo_topaz,excepted_endpoints,10656
sumo_topaz,exceptions,32
sumo_topaz,hold_slack_ns,0.076662
sumo_topaz,latency_spread_cycles,0
sumo_topaz,max_delays_ns,11.11
sumo_topaz,period_ns,11.11
sumo_topaz,power_mw,67.3395
sumo_topaz,setup_slack_ns,0.221235
sumo_topaz,synth_cells,69962
sumo_topaz,timed_endpoints,74864
sumo_topaz,wire_length_um,5.92303e+06
