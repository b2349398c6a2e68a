# mceq_top_sg2: what speed grade 2 changes in the top's settings

set level_sdc constraints/mceq_top_sg2_func.sdc
set level_shift_sdc constraints/mceq_top_sg2_shift.sdc

# scan: each chain ends at the flop nearest its scan output pin, from any
# band, since the path from the last flop to the port is timed in func
set scan_end_at_pin 1

# placement: a stop every 40 um on the revision read logic's long nets. The
# grade's narrower bands put 102 um between an INVx1 in the north band and
# the first stop at 60 um, and its input slew rose to 334 ps at SS against
# the kit's 320.
set revision_buffer_step 40.0
# Setup repair after the grade's tree removed 49 of those 100 buffers among
# 363 that it took out, which left 100 um runs at 419 ps, so they are fixed.
set revision_buffer_fixed 1

# clock tree: each buffer below the root sized to bring its registers to the
# partitions' register arrival, since the builder sized the long run from
# the root to the die's centre for its load and left the top's registers
# 30 ps late. The registers that launch to the adjacent outputs, the core
# reset's asynchronous stage among them, are clocked 5 ps before that.
set tree_balance_sizes $clock_buffers
set tree_balance_slew 60.0
set early_clock_ports {adje_dec_out* adjw_dec_out*}
set early_clock_sinks {u_core_reset/u_async_stage/*/CLK}
set early_clock_lead 5.0

# placement: a buffer at every input pin that buffer_ports passes by
set pin_buffer_cell BUFx4f_ASAP7_75t_L
