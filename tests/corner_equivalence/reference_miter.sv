// Butterfly against the specification's exact arithmetic, from the state
// after a reset, with data compared wherever its valid is asserted.
module corner_reference_miter
  import mceq_carrier_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic sample_valid,
  input logic [63:0] sample_data,
  input logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] taps
);

  logic design_decision_valid;
  logic [15:0] design_decision_data;
  logic design_y_valid;
  logic [3:0][1:0][Y_WIDTH-1:0] design_y;

  mceq_butterfly u_design (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .taps(taps),
    .decision_valid(design_decision_valid),
    .decision_data(design_decision_data),
    .y_valid(design_y_valid),
    .y(design_y)
  );

  logic reference_decision_valid;
  logic [15:0] reference_decision_data;
  logic reference_y_valid;
  logic [3:0][1:0][Y_WIDTH-1:0] reference_y;

  mceq_butterfly_reference u_reference (
    .clk(clk),
    .rst(rst),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .taps(taps),
    .decision_valid(reference_decision_valid),
    .decision_data(reference_decision_data),
    .y_valid(reference_y_valid),
    .y(reference_y)
  );

  // Valids clear at the first step. The clock starts low, so that no edge
  // is counted before it.
  (* gclk *) logic global_clock;
  logic first_step = 1'b1;

  always_ff @(posedge global_clock) begin
    first_step <= 1'b0;
  end

  always_comb begin
    if (first_step) begin
      assume (!clk);
      assume (!u_design.product_valid && !u_design.sum_valid);
      assume (!u_design.decision_valid && !u_design.y_valid);
      assume (!u_reference.product_valid && !u_reference.sum_valid);
      assume (!u_reference.decision_valid && !u_reference.y_valid);
    end
  end

  // outputs
  always_comb begin
    decision_valid_exact: assert (design_decision_valid == reference_decision_valid);
    y_valid_exact: assert (design_y_valid == reference_y_valid);
    if (reference_decision_valid) begin
      decision_data_exact: assert (design_decision_data == reference_decision_data);
    end
    if (reference_y_valid) begin
      y_exact: assert (design_y == reference_y);
    end
  end

endmodule
