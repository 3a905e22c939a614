name,figure,value
seaway_part,bench_carried_mtps,92.1
seaway_part,bench_lanes,4
seaway_part,bench_latency_cycles,89
seaway_part,bench_peak_mtps,113.5
seaway_part,cell_area_um2,10953.6
seaway_part,core_area_um2,35721
seaway_part,die_area_um2,35721
seaway_part,excepted_endpoints,0
seaway_part,exceptions,9
seaway_part,hold_slack_ns,0.004239
seaway_part,period_ns,0.833
seaway_part,power_mw,92.2334
seaway_part,setup_slack_ns,0
seaway_part,synth_cells,64641
seaway_part,timed_endpoints,116708
seaway_part,wire_length_um,709631
