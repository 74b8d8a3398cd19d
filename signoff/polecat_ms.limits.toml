# Polecat-MS limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 48,000 cells; this ceiling is twice that.
cells = 96000

# Static drop is linear in current, so 3% at 1.25 times full-load
# power is 2.4% at the full-load power that the workload gives.
[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis
[power.macro_mw]
fakeram_256x64 = 1.5
fakeregfile_64x64 = 1.8

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Core clock, 850 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# Fabric clock, 500 MHz, asynchronous to the core clock
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Every port in scan shift: 30% of the shift period each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Decode groups from the adjacent length decoder
[[timing.port]]
name = "dg_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

# Micro-ops to rename and rename credits
[[timing.port]]
name = "rn_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# Flush from the branch unit across the core
[[timing.port]]
name = "bf_*"
modes = ["func"]
input_ns = [0.0, 0.650]

# AHB-Lite control port
[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

# Every other port in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput at the rename port and from the sequencer
[[goal]]
figure = "bench_rename_uops_per_cycle"
min = 6.0

[[goal]]
figure = "bench_sequencer_uops_per_cycle"
min = 4.0

# Latency with the queue empty and no back-pressure
[[goal]]
figure = "bench_simple_latency_cycles"
max = 9

[[goal]]
figure = "bench_flow_latency_cycles"
max = 12

# Outline at RTL freeze: 48% starting utilization on a 1.6:1 core of
# 202.50 x 126.63 um, die 206.82 x 130.95 um (27,083.1 um2), with room
# for rounding to the site and track grid
[[goal]]
figure = "die_area_um2"
max = 27100
