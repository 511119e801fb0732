name,figure,value
cottonwood_fms,bench_hazard_check_cycles,1
cottonwood_fms,bench_read_latency_max_cycles,6
cottonwood_fms,bench_read_latency_min_cycles,6
cottonwood_fms,bench_throughput_pixels_per_lane_cycle,1
cottonwood_fms,bench_workload_end_ns,3494.5
cottonwood_fms,bench_workload_start_ns,192.5
cottonwood_fms,cell_area_um2,10069.7
cottonwood_fms,core_area_um2,25882.2
cottonwood_fms,die_area_um2,26755.5
cottonwood_fms,excepted_endpoints,194
cottonwood_fms,exceptions,12
cottonwood_fms,hold_slack_ns,0.010799
cottonwood_fms,max_delays_ns,1
cottonwood_fms,period_ns,1
cottonwood_fms,power_mw,200.955
cottonwood_fms,read_latency_spread_cycles,0
cottonwood_fms,setup_slack_ns,0.023554
cottonwood_fms,synth_cells,53305
cottonwood_fms,timed_endpoints,61403
cottonwood_fms,wire_length_um,579170
