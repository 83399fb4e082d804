name,figure,value
mau_cluster,bench_key_to_result_cycles,11
mau_cluster,bench_lookups_per_cycle,1
mau_cluster,cell_area_um2,9058.69
mau_cluster,core_area_um2,50407.1
mau_cluster,die_area_um2,52488
mau_cluster,excepted_endpoints,344
mau_cluster,exceptions,14
mau_cluster,hold_slack_ns,0.00521
mau_cluster,max_delays_ns,0.909
mau_cluster,period_ns,0.909
mau_cluster,power_mw,73.9251
mau_cluster,setup_slack_ns,0.00577
mau_cluster,synth_cells,51853
mau_cluster,timed_endpoints,33692
mau_cluster,wire_length_um,746854
