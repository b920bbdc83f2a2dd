name,figure,value
epp,bench_gbps_per_track,5.8005
epp,bench_latency_cycles,21
epp,cell_area_um2,14194.4
epp,core_area_um2,31630.5
epp,die_area_um2,33228.2
epp,excepted_endpoints,6767
epp,exceptions,8
epp,hold_slack_ns,0.011616
epp,max_delays_ns,0.6896
epp,period_ns,0.6896
epp,power_mw,75.7208
epp,setup_slack_ns,0.00685
epp,synth_cells,78138
epp,timed_endpoints,82166
epp,wire_length_um,681167
