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
epp_compact,bench_gbps_per_track,5.8005
epp_compact,bench_latency_cycles,21
epp_compact,cell_area_um2,14378.7
epp_compact,core_area_um2,28118.6
epp_compact,die_area_um2,29628.4
epp_compact,die_aspect,1.6
epp_compact,excepted_endpoints,6503
epp_compact,exceptions,8
epp_compact,hold_slack_ns,0.009874
epp_compact,max_delays_ns,0.6896
epp_compact,period_ns,0.6896
epp_compact,power_mw,76.7396
epp_compact,setup_slack_ns,0.023894
epp_compact,synth_cells,77330
epp_compact,timed_endpoints,81716
epp_compact,wire_length_um,618063
epp_compact_eco2,bench_gbps_per_track,5.8005
epp_compact_eco2,bench_latency_cycles,21
epp_compact_eco2,cell_area_um2,14378.7
epp_compact_eco2,core_area_um2,28118.6
epp_compact_eco2,die_area_um2,29628.4
epp_compact_eco2,die_aspect,1.6
epp_compact_eco2,excepted_endpoints,6503
epp_compact_eco2,exceptions,8
epp_compact_eco2,hold_slack_ns,0.009866
epp_compact_eco2,max_delays_ns,0.6896
epp_compact_eco2,period_ns,0.6896
epp_compact_eco2,power_mw,76.7396
epp_compact_eco2,setup_slack_ns,0.023894
epp_compact_eco2,synth_cells,77473
epp_compact_eco2,timed_endpoints,81720
epp_compact_eco2,wire_length_um,618085
epp_eco1,bench_gbps_per_track,5.8005
epp_eco1,bench_latency_cycles,21
epp_eco1,cell_area_um2,14212
epp_eco1,core_area_um2,31659.8
epp_eco1,die_area_um2,33260.6
epp_eco1,die_aspect,1.6
epp_eco1,excepted_endpoints,6503
epp_eco1,exceptions,8
epp_eco1,hold_slack_ns,0.011601
epp_eco1,max_delays_ns,0.6896
epp_eco1,period_ns,0.6896
epp_eco1,power_mw,76.2423
epp_eco1,setup_slack_ns,0.019293
epp_eco1,synth_cells,77330
epp_eco1,timed_endpoints,81504
epp_eco1,wire_length_um,621749
epp_eco2,bench_gbps_per_track,5.8005
epp_eco2,bench_latency_cycles,21
epp_eco2,cell_area_um2,14213
epp_eco2,core_area_um2,31659.8
epp_eco2,die_area_um2,33260.6
epp_eco2,die_aspect,1.6
epp_eco2,excepted_endpoints,6503
epp_eco2,exceptions,8
epp_eco2,hold_slack_ns,0.010784
epp_eco2,max_delays_ns,0.6896
epp_eco2,period_ns,0.6896
epp_eco2,power_mw,76.2455
epp_eco2,setup_slack_ns,0.019293
epp_eco2,synth_cells,77473
epp_eco2,timed_endpoints,81512
epp_eco2,wire_length_um,621762
epp_fast,bench_gbps_per_track,6.4
epp_fast,bench_latency_cycles,21
epp_fast,cell_area_um2,14593.7
epp_fast,core_area_um2,31659.8
epp_fast,die_area_um2,33260.6
epp_fast,die_aspect,1.6
epp_fast,excepted_endpoints,6503
epp_fast,exceptions,8
epp_fast,hold_slack_ns,0.010118
epp_fast,max_delays_ns,0.625
epp_fast,period_ns,0.625
epp_fast,power_mw,82.3567
epp_fast,setup_slack_ns,0.021499
epp_fast,synth_cells,79057
epp_fast,timed_endpoints,81748
epp_fast,wire_length_um,640732
epp_fast_eco2,bench_gbps_per_track,6.4
epp_fast_eco2,bench_latency_cycles,21
epp_fast_eco2,cell_area_um2,14593.7
epp_fast_eco2,core_area_um2,31659.8
epp_fast_eco2,die_area_um2,33260.6
epp_fast_eco2,die_aspect,1.6
epp_fast_eco2,excepted_endpoints,6503
epp_fast_eco2,exceptions,8
epp_fast_eco2,hold_slack_ns,0.010118
epp_fast_eco2,max_delays_ns,0.625
epp_fast_eco2,period_ns,0.625
epp_fast_eco2,power_mw,82.3571
epp_fast_eco2,setup_slack_ns,0.021499
epp_fast_eco2,synth_cells,77473
epp_fast_eco2,timed_endpoints,81752
epp_fast_eco2,wire_length_um,640812
