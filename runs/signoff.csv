name,figure,value
epp,bench_gbps_per_track,5.8005
epp,bench_latency_cycles,21
epp,cell_area_um2,14210.3
epp,core_area_um2,31659.8
epp,die_area_um2,33260.6
epp,die_aspect,1.6
epp,excepted_endpoints,6503
epp,exceptions,8
epp,hold_slack_ns,0.011378
epp,max_delays_ns,0.6896
epp,period_ns,0.6896
epp,power_mw,76.2707
epp,setup_slack_ns,0.019293
epp,synth_cells,77848
epp,timed_endpoints,81496
epp,wire_length_um,621381
