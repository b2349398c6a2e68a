# Corvina-MCEQ carrier partition, speed grade 2: the specification's limits.
# Speed grade 2 runs the core clock at 0.9 ns (1.11 GHz) with the same function,
# latency, ports and targets as the 1.0 GHz grade (mceq_carrier).
kind = "block"
kit = "asap7"
cells = 90000

# 2.5% per rail shared as 1.0% here and 1.5% at the top, since the top carries
# the faster partitions' current
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# 3 mW per SRAM at 1.0 GHz (estimate), scaled with the clock to 0.9 ns
[power]
macro_mw.fakeram_256x64 = 3.34

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline fixed at the grade's RTL freeze from 54% utilization of its placed
# netlist (specification, Speed grade 2): 109.512 x 131.220 um
[[goal]]
figure = "die_area_um2"
max = 14370.2
