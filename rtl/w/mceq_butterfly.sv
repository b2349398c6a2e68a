// Butterfly and tentative slicer, stages 3 to 5.
// Each polarization's output is the sum of two complex products of the live
// taps and the input lanes, shifted down by 8 into quarter-sample units. The
// products are kept in 20 bits, and u_corner restores the one imaginary value
// that needs 21. The tentative decisions of stage 5 leave on the partition's
// dec_* port.
module mceq_butterfly
  import mceq_carrier_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic sample_valid,
  input  logic [63:0] sample_data,
  input  logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] taps,

  output logic decision_valid,
  output logic [15:0] decision_data,
  output logic y_valid,
  output logic [3:0][1:0][Y_WIDTH-1:0] y
);

  localparam int PRODUCT_WIDTH = 20;
  localparam int SUM_WIDTH = 21;

  // Valids. Stage 5 keeps a copy of its valid for the port, so that the
  // port flop drives nothing else.
  logic product_valid;
  logic sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      decision_valid <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      sum_valid <= product_valid;
      decision_valid <= sum_valid;
      y_valid <= sum_valid;
    end
  end

  // stage 3, complex products [output lane][input polarization][part]
  logic [3:0][1:0][1:0][PRODUCT_WIDTH-1:0] product_next;
  logic [3:0][1:0][1:0][PRODUCT_WIDTH-1:0] products;
  logic product_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    for (genvar q = 0; q < 2; q++) begin : g_input
      localparam int TAP = 2 * (lane / 2) + q;
      localparam int INPUT_LANE = 2 * q + lane % 2;

      logic signed [BUTTERFLY_WIDTH-1:0] tap_re;
      logic signed [BUTTERFLY_WIDTH-1:0] tap_im;
      logic signed [SAMPLE_WIDTH-1:0] sample_re;
      logic signed [SAMPLE_WIDTH-1:0] sample_im;

      assign tap_re = taps[TAP][0];
      assign tap_im = taps[TAP][1];
      assign sample_re = sample_data[16*INPUT_LANE +: 8];
      assign sample_im = sample_data[16*INPUT_LANE+8 +: 8];

      assign product_next[lane][q][0] = tap_re * sample_re - tap_im * sample_im;
      assign product_next[lane][q][1] = tap_re * sample_im + tap_im * sample_re;
    end
  end

  mceq_clock_gate u_product_gate (
    .clk(clk),
    .en(sample_valid),
    .test_en(scan_en),
    .gclk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    products <= product_next;
  end

  // products at the corner
  logic [3:0] sum_sign;
  logic [3:0][1:0] sum_high_exact;

  mceq_butterfly_corner u_corner (
    .product_clock(product_clock),
    .taps(taps),
    .sample_data(sample_data),
    .sum_sign(sum_sign),
    .sum_high_exact(sum_high_exact)
  );

  // stage 4, y = (sum of both products) >>> 8
  logic [3:0][1:0][Y_WIDTH-1:0] sum_plain;
  logic [3:0][1:0][Y_WIDTH-1:0] sum_next;
  logic [3:0][1:0][Y_WIDTH-1:0] sums;
  logic sum_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_sum
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [SUM_WIDTH-1:0] total;

      assign total = SUM_WIDTH'($signed(products[lane][0][part])) + SUM_WIDTH'($signed(products[lane][1][part]));
      assign sum_plain[lane][part] = Y_WIDTH'(total >>> 8);
    end

    assign sum_sign[lane] = g_part[1].total[SUM_WIDTH-1];
    assign sum_next[lane][0] = sum_plain[lane][0];
    assign sum_next[lane][1] = {sum_high_exact[lane], sum_plain[lane][1][Y_WIDTH-3:0]};
  end

  mceq_clock_gate u_sum_gate (
    .clk(clk),
    .en(product_valid),
    .test_en(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sums <= sum_next;
  end

  // stage 5, tentative decisions
  logic [15:0] decision_next;
  logic decision_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    assign decision_next[4*lane +: 2] = slice(SLICE_WIDTH'($signed(sums[lane][0])));
    assign decision_next[4*lane+2 +: 2] = slice(SLICE_WIDTH'($signed(sums[lane][1])));
  end

  mceq_clock_gate u_decision_gate (
    .clk(clk),
    .en(sum_valid),
    .test_en(scan_en),
    .gclk(decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision_data <= decision_next;
    y <= sums;
  end

endmodule
