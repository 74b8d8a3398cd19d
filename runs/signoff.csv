name,figure,value
polecat_ms,bench_flow_latency_cycles,11
polecat_ms,bench_idle_from_ns,351.136
polecat_ms,bench_idle_to_ns,3879.14
polecat_ms,bench_rename_uops_per_cycle,6
polecat_ms,bench_sequencer_uops_per_cycle,4
polecat_ms,bench_simple_from_ns,284.104
polecat_ms,bench_simple_latency_cycles,8
polecat_ms,bench_simple_to_ns,1322.51
polecat_ms,bench_workload_from_ns,10177.8
polecat_ms,bench_workload_to_ns,11738.3
polecat_ms,cell_area_um2,6136.88
polecat_ms,core_area_um2,25642.6
polecat_ms,die_area_um2,27083.1
polecat_ms,excepted_endpoints,336
polecat_ms,exceptions,8
polecat_ms,hold_slack_ns,0.015986
polecat_ms,max_delays_ns,11.176
polecat_ms,period_ns,1.176
polecat_ms,power_mw,53.0659
polecat_ms,setup_slack_ns,0.045551
polecat_ms,synth_cells,41326
polecat_ms,timed_endpoints,21530
polecat_ms,wire_length_um,501905
