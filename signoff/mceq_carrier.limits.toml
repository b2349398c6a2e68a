# Corvina-MCEQ carrier partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline fixed at RTL freeze from 54% utilization (specification, Sizes and margins)
[[goal]]
figure = "die_area_um2"
max = 14090.3
