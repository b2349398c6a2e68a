# mceq_top, speed grade 2, the workload's clocks for power (ps, fF)

# The bench drives ring_clk at ten core periods, 9 ns at the grade's 0.9 ns,
# so power is read in a mode whose ring clock matches that run. Timing is
# signed off in func, with the ring at 10 ns.
set ring_period 9000
source [file join [file dirname [info script]] mceq_top_sg2_func.sdc]
unset ring_period
