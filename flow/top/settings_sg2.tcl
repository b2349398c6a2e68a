# mceq_top_sg2: what speed grade 2 changes in the top's settings

set level_sdc constraints/mceq_top_sg2_func.sdc
set level_shift_sdc constraints/mceq_top_sg2_shift.sdc

# scan: each chain ends at the flop of its band nearest its scan output pin,
# since the path from the last flop to the port is timed in func
set scan_end_at_pin 1

# placement: a stop every 40 um on the revision read logic's long nets. The
# grade's narrower bands put 102 um between an INVx1 in the north band and
# the first stop at 60 um, and its input slew rose to 334 ps at SS against
# the kit's 320.
set revision_buffer_step 40.0
