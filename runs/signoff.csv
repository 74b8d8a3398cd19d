name,figure,value
polecat_ms,bench_flow_latency_cycles,11
polecat_ms,bench_idle_from_ns,348.784
polecat_ms,bench_idle_to_ns,3876.78
polecat_ms,bench_rename_uops_per_cycle,6
polecat_ms,bench_sequencer_uops_per_cycle,4
polecat_ms,bench_simple_from_ns,284.104
polecat_ms,bench_simple_latency_cycles,8
polecat_ms,bench_simple_to_ns,1311.93
polecat_ms,bench_workload_from_ns,10194.3
polecat_ms,bench_workload_to_ns,11865.4
polecat_ms,cell_area_um2,5872.79
polecat_ms,core_area_um2,25642.6
polecat_ms,die_area_um2,27083.1
polecat_ms,excepted_endpoints,336
polecat_ms,exceptions,8
polecat_ms,hold_slack_ns,0.012876
polecat_ms,max_delays_ns,11.176
polecat_ms,period_ns,1.176
polecat_ms,power_mw,53.4411
polecat_ms,setup_slack_ns,0.109542
polecat_ms,synth_cells,40553
polecat_ms,timed_endpoints,21570
polecat_ms,wire_length_um,485155
