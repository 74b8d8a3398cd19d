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
polecat_ms,synth_cells,41845
