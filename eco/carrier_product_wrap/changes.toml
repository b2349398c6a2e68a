level = "mceq_carrier"
reason = "the imaginary part of a butterfly product wraps from +2^19 to -2^19 at h = -2048-2048j and x = -128-128j; the new unit u_butterfly/u_corner flags that corner and corrects bits 13:12 of the imaginary sums (specification, Arithmetic widths)"
unit = "mceq_butterfly_corner"
instance = "u_butterfly/u_corner"
prefix = "eco_corner"

# Bit i of each port, counted from its least significant bit. The taps are
# [tap][part][bit] of 12 bits, the live bits 23:12 of each part's accumulator.
[ports.taps]
width = 96
register = "u_lms/g_tap[{i // 24}].g_butterfly.accumulator[{i % 24 // 12 * 24 + 12 + i % 12}]"

[ports.sample_data]
width = 64
register = "sample_data[{i}]"

# The sign of each lane's imaginary 21-bit sum, which the 2.0 adder gives
# to bits 13:12 of the sum register, [lane][bit - 12]. It comes late, at the
# end of the adder, which left 68 ps at the grade's sum registers, so the
# unit gets a tenth of the period for it.
[ports.sum_sign]
width = 4
register_input = "u_butterfly/sums[{i * 28 + 26}]"
delay_pct = 90

[ports.sum_high_exact]
width = 8
register_input_new = "u_butterfly/sums[{i // 2 * 28 + 26 + i % 2}]"
delay_pct = 8

# the product registers' gated clock
[ports.product_clock]
width = 1
clock_of = 'u_butterfly/products\[\d+\]\$_DFF_P_'

# The grade's own setup at the canceller's first stage gate, a port budget
# path from nlo_valid that release 2.0 met by 0.4 ps against the mean
# register clock arrival. The new registers' clock wires move that mean, and
# the gate in SLVT takes the slack back.
[[resize]]
instance = "u_canceller/g_neighbor[0].g_stage[0].u_gate/u_icg"
cell = "ICGx2_ASAP7_75t_SL"
grades = ["sg2"]
reason = "setup of the gate's enable from nlo_valid, -0.8 ps after the ECO without it"
