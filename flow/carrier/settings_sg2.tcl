# mceq_carrier_sg2: what speed grade 2 changes in the partition's settings

set level_sdc constraints/mceq_carrier_sg2_func.sdc
set level_shift_sdc constraints/mceq_carrier_sg2_shift.sdc

# scan: each chain ends at the flop nearest its scan output pin, from any
# band, since the path from the last flop to the port is timed in func
set scan_end_at_pin 1

# placement repair: the scan enable is buffered as data, then held at 0 for
# setup repair
set scan_enable_held_in_setup_repair 1

# clock tree: the decision loop's valid register, outside the loop's gated
# branch, is clocked 10 ps before the loop's decision registers. It selects
# every candidate, and its 64 paths into the loop were the grade's worst
# with the builder's tree, which hung it a few ps after them.
set loop_capture_registers {u_dfe/loop_decision*/CLK}
set loop_launch_registers {u_dfe/loop_valid*/CLK}
set loop_launch_lead 10.0
