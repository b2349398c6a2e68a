# Corvina-MCEQ carrier partition, outline W: the specification's limits.
# Outline W is the 1.0 GHz block in a slot at most 240 um tall and 320 um wide,
# with the same function, ports and targets as the 1.0 GHz grade (mceq_carrier).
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
