// Fixed butterfly against release 2.0's, cycle by cycle from equal states.
// Release 2.0's products are exact only while no imaginary product is at the
// corner, which ASSUME_NO_CORNER assumes. We hold the scan enable low, since
// in shift mode the gates load the products without sample_valid.
module corner_release_miter
  import mceq_carrier_pkg::*;
#(
  parameter bit ASSUME_NO_CORNER = 1'b1
) (
  input logic clk,
  input logic rst,
  input logic sample_valid,
  input logic [63:0] sample_data,
  input logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] taps
);

  logic fixed_decision_valid;
  logic [15:0] fixed_decision_data;
  logic fixed_y_valid;
  logic [3:0][1:0][Y_WIDTH-1:0] fixed_y;

  mceq_butterfly u_fixed (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .taps(taps),
    .decision_valid(fixed_decision_valid),
    .decision_data(fixed_decision_data),
    .y_valid(fixed_y_valid),
    .y(fixed_y)
  );

  logic release_decision_valid;
  logic [15:0] release_decision_data;
  logic release_y_valid;
  logic [3:0][1:0][Y_WIDTH-1:0] release_y;

  mceq_butterfly_release u_release (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .taps(taps),
    .decision_valid(release_decision_valid),
    .decision_data(release_decision_data),
    .y_valid(release_y_valid),
    .y(release_y)
  );

  // Equal states at the first step. The clock starts low, so that no edge
  // is counted before it.
  (* gclk *) logic global_clock;
  logic first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!clk);
      assume (u_fixed.product_valid == u_release.product_valid);
      assume (u_fixed.sum_valid == u_release.sum_valid);
      assume (u_fixed.decision_valid == u_release.decision_valid);
      assume (u_fixed.y_valid == u_release.y_valid);
      assume (u_fixed.products == u_release.products);
      assume (u_fixed.sums == u_release.sums);
      assume (u_fixed.decision_data == u_release.decision_data);
      assume (u_fixed.y == u_release.y);
      assume (u_fixed.u_corner.corners == '0);
      assume (u_fixed.u_product_gate.u_icg.enable_latch == u_release.u_product_gate.u_icg.enable_latch);
      assume (u_fixed.u_sum_gate.u_icg.enable_latch == u_release.u_sum_gate.u_icg.enable_latch);
      assume (u_fixed.u_decision_gate.u_icg.enable_latch == u_release.u_decision_gate.u_icg.enable_latch);
    end
  end

  // products at the corner
  localparam logic [BUTTERFLY_WIDTH-1:0] TAP_MIN = {1'b1, (BUTTERFLY_WIDTH-1)'(0)};
  localparam logic [SAMPLE_WIDTH-1:0] SAMPLE_MIN = {1'b1, (SAMPLE_WIDTH-1)'(0)};

  logic [1:0][1:0][1:0] corner_product;

  for (genvar p = 0; p < 2; p++) begin : g_polarization
    for (genvar q = 0; q < 2; q++) begin : g_input
      for (genvar s = 0; s < 2; s++) begin : g_symbol
        assign corner_product[p][q][s] = taps[2*p+q] == {TAP_MIN, TAP_MIN}
          && sample_data[16*(2*q+s) +: 16] == {SAMPLE_MIN, SAMPLE_MIN};
      end
    end
  end

  if (ASSUME_NO_CORNER) begin : g_no_corner
    always_comb begin
      assume (!(sample_valid && |corner_product));
    end
  end

  // outputs
  always_comb begin
    decision_valid_equal: assert (fixed_decision_valid == release_decision_valid);
    decision_data_equal: assert (fixed_decision_data == release_decision_data);
    y_valid_equal: assert (fixed_y_valid == release_y_valid);
    y_equal: assert (fixed_y == release_y);
  end

endmodule
