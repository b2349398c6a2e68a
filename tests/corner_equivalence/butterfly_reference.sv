// Butterfly and tentative slicer as the specification states them.
// Products and sums are kept at full precision, y is the sum shifted by 8 in
// 14 bits, and each part is sliced at -256, 0 and +256. Stages 3 to 5 are
// plain registers loaded with their block's valid.
module mceq_butterfly_reference
  import mceq_carrier_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic sample_valid,
  input  logic [63:0] sample_data,
  input  logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] taps,

  output logic decision_valid,
  output logic [15:0] decision_data,
  output logic y_valid,
  output logic [3:0][1:0][Y_WIDTH-1:0] y
);

  localparam int PRODUCT_WIDTH = BUTTERFLY_WIDTH + SAMPLE_WIDTH + 1;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 1;

  // valids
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

  // lanes {Y1, Y0, X1, X0}, each {Q, I}
  logic signed [3:0][SAMPLE_WIDTH-1:0] x_re;
  logic signed [3:0][SAMPLE_WIDTH-1:0] x_im;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign x_re[lane] = sample_data[16*lane +: SAMPLE_WIDTH];
    assign x_im[lane] = sample_data[16*lane+8 +: SAMPLE_WIDTH];
  end

  // stage 3, h_pq * x_q for output p and symbol s
  logic signed [1:0][1:0][1:0][PRODUCT_WIDTH-1:0] product_re;
  logic signed [1:0][1:0][1:0][PRODUCT_WIDTH-1:0] product_im;

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          for (int s = 0; s < 2; s++) begin
            product_re[p][s][q] <= PRODUCT_WIDTH'($signed(taps[2*p+q][0])) * PRODUCT_WIDTH'($signed(x_re[2*q+s]))
              - PRODUCT_WIDTH'($signed(taps[2*p+q][1])) * PRODUCT_WIDTH'($signed(x_im[2*q+s]));
            product_im[p][s][q] <= PRODUCT_WIDTH'($signed(taps[2*p+q][0])) * PRODUCT_WIDTH'($signed(x_im[2*q+s]))
              + PRODUCT_WIDTH'($signed(taps[2*p+q][1])) * PRODUCT_WIDTH'($signed(x_re[2*q+s]));
          end
        end
      end
    end
  end

  // stage 4, y = (hp0*x0 + hp1*x1) >>> 8
  logic signed [1:0][1:0][SUM_WIDTH-1:0] sum_re;
  logic signed [1:0][1:0][SUM_WIDTH-1:0] sum_im;
  logic signed [1:0][1:0][Y_WIDTH-1:0] sum_y_re;
  logic signed [1:0][1:0][Y_WIDTH-1:0] sum_y_im;

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    for (genvar s = 0; s < 2; s++) begin : g_symbol
      assign sum_re[p][s] = SUM_WIDTH'($signed(product_re[p][s][0])) + SUM_WIDTH'($signed(product_re[p][s][1]));
      assign sum_im[p][s] = SUM_WIDTH'($signed(product_im[p][s][0])) + SUM_WIDTH'($signed(product_im[p][s][1]));
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 2; s++) begin
          sum_y_re[p][s] <= Y_WIDTH'($signed(sum_re[p][s]) >>> 8);
          sum_y_im[p][s] <= Y_WIDTH'($signed(sum_im[p][s]) >>> 8);
        end
      end
    end
  end

  // stage 5, tentative decisions, output lane 2*p + s
  function automatic logic [1:0] level(input logic signed [Y_WIDTH-1:0] value);
    return 2'(value >= -256) + 2'(value >= 0) + 2'(value >= 256);
  endfunction

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < 2; s++) begin
          y[2*p+s][0] <= sum_y_re[p][s];
          y[2*p+s][1] <= sum_y_im[p][s];
          decision_data[4*(2*p+s) +: 4] <= {level(sum_y_im[p][s]), level(sum_y_re[p][s])};
        end
      end
    end
  end

endmodule
