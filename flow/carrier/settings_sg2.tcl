# mceq_carrier_sg2: what speed grade 2 changes in the partition's settings

set level_sdc constraints/mceq_carrier_sg2_func.sdc
set level_shift_sdc constraints/mceq_carrier_sg2_shift.sdc

# scan: each chain ends at the flop of its band nearest its scan output pin,
# since the path from the last flop to the port is timed in func
set scan_end_at_pin 1

# placement repair: the scan enable is buffered as data, then held at 0 for
# setup repair
set scan_enable_held_in_setup_repair 1
