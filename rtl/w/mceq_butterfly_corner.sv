// Butterfly corner: the one product value that 20 bits cannot hold.
// The imaginary part of h*x reaches +2^19 only for h = -2048-2048j and
// x = -128-128j, and the 20-bit product then reads -2^19. A flag for each such
// product is registered beside the products, and stage 4 adds 2^20 back for
// each flag, which is 4096 in the imaginary y.
module mceq_butterfly_corner
  import mceq_carrier_pkg::*;
(
  input  logic product_clock,
  input  logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] taps,
  input  logic [63:0] sample_data,
  input  logic [3:0] sum_sign,
  output logic [3:0][1:0] sum_high_exact
);

  localparam logic [BUTTERFLY_WIDTH-1:0] TAP_MIN = {1'b1, (BUTTERFLY_WIDTH-1)'(0)};
  localparam logic [SAMPLE_WIDTH-1:0] SAMPLE_MIN = {1'b1, (SAMPLE_WIDTH-1)'(0)};

  // taps and input lanes at the corner
  logic [3:0] tap_corner;
  logic [3:0] sample_corner;

  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    assign tap_corner[tap] = taps[tap][0] == TAP_MIN && taps[tap][1] == TAP_MIN;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_sample
    assign sample_corner[lane] = sample_data[16*lane +: 16] == {SAMPLE_MIN, SAMPLE_MIN};
  end

  // stage 3, one flag for each product [output lane][input polarization]
  logic [3:0][1:0] corner_next;
  logic [3:0][1:0] corners;

  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    for (genvar q = 0; q < 2; q++) begin : g_input
      assign corner_next[lane][q] = tap_corner[2*(lane/2)+q] && sample_corner[2*q+lane%2];
    end
  end

  always_ff @(posedge product_clock) begin
    corners <= corner_next;
  end

  // Stage 4. Bits 13:12 of the 20-bit products' y both hold the sign s of
  // their 21-bit sum. The exact y is that y plus 4096 for each flag and fits
  // 14 bits, so its bits 13:12 are {s, s} plus the flag count c (0 to 2),
  // modulo 4: {c[1] ^ (s & !c[0]), s ^ c[0]}. The sign comes late, at the
  // end of the adder, and passes two gates here.
  for (genvar lane = 0; lane < 4; lane++) begin : g_sum
    logic [1:0] count;

    assign count = 2'(corners[lane][0]) + 2'(corners[lane][1]);
    assign sum_high_exact[lane][0] = sum_sign[lane] ^ count[0];
    assign sum_high_exact[lane][1] = count[1] ^ (sum_sign[lane] && !count[0]);
  end

endmodule
