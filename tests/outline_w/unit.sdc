# a unit alone at the core clock (ps)
create_clock -name core_clk -period 1000 [get_ports clk]
