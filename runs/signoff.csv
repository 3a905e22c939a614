name,figure,value
seaway,bench_carried_mtps,92.1
seaway,bench_lanes,4
seaway,bench_latency_cycles,89
seaway,bench_peak_mtps,113.5
seaway,cell_area_um2,18963.7
seaway,core_area_um2,356472
seaway,die_area_um2,504561
seaway,excepted_endpoints,2228
seaway,exceptions,25
seaway,hold_slack_ns,0.008558
seaway,latency_overhead_cycles,25
seaway,max_delays_ns,18.333
seaway,period_ns,0.833
seaway,power_mw,600.483
seaway,setup_slack_ns,0
seaway,synth_cells,90618
seaway,timed_endpoints,233630
seaway,wire_length_um,1.48209e+06
seaway_part,bench_carried_mtps,92.1
seaway_part,bench_lanes,4
seaway_part,bench_latency_cycles,89
seaway_part,bench_peak_mtps,113.5
seaway_part,cell_area_um2,10971.3
seaway_part,core_area_um2,34909.2
seaway_part,die_area_um2,34909.2
seaway_part,excepted_endpoints,0
seaway_part,exceptions,9
seaway_part,hold_slack_ns,0.002955
seaway_part,period_ns,0.833
seaway_part,power_mw,91.1419
seaway_part,setup_slack_ns,0
seaway_part,synth_cells,64845
seaway_part,timed_endpoints,116708
seaway_part,wire_length_um,696365
