# Corvina-MCEQ top level, speed grade 2: the specification's limits.
# Speed grade 2 runs the core clock at 0.9 ns (1.11 GHz) with the same function,
# latency, ports and targets as the 1.0 GHz grade (mceq_top); the port budgets
# stay at their absolute values and the ring and scan shift stay at 100 MHz.
kind = "block"
kit = "asap7"
cells = 24000

# 2.5% per rail shared as 1.0% in the partition and 1.5% here, since the top
# carries the faster partitions' current
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["soft_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["adjw_*", "adje_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# 64 Gb/s at 1.0 GHz, scaled with the clock: 16 decided bits a block, four blocks a 0.9 ns cycle
[[goal]]
figure = "bench_throughput_gbps"
min = 71.1

# outline fixed at the grade's RTL freeze from the partitions' 54% outline,
# the spine, channels and bands (specification, Speed grade 2): 231.012 x 294.840 um
[[goal]]
figure = "die_area_um2"
max = 68111.6
