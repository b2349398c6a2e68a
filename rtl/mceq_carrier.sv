// Carrier partition: butterfly, canceller, decision feedback and LMS engine.
// A block enters the input register at stage 2 and leaves on soft_* from the
// stage-12 register. Tentative decisions leave at stage 5 and the neighbors'
// arrive at stage 6. The LMS engine records blocks into the two memories and
// adapts the taps that every unit reads live.
module mceq_carrier
  import mceq_carrier_pkg::*;
#(
  parameter int CANCEL_TAPS = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic smp_valid,
  input  logic [63:0] smp_data,
  output logic soft_valid,
  output logic [63:0] soft_data,
  output logic dec_valid,
  output logic [15:0] dec_data,
  input  logic nlo_valid,
  input  logic [15:0] nlo_data,
  input  logic nhi_valid,
  input  logic [15:0] nhi_data,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out
);

  localparam int TAPS = 12 + 8 * CANCEL_TAPS;
  localparam int U_WIDTH = u_width(CANCEL_TAPS);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset, registered at the port
  logic reset;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  // Stage 2, partition input. The valid port flops here, in the canceller and
  // in the register block take no reset, so that a transfer in the first cycle
  // after rst falls is taken while the internal reset still runs. The top
  // sends none while rst is asserted.
  logic sample_valid;
  logic [63:0] sample_data;
  logic sample_clock;

  always_ff @(posedge clk) begin
    sample_valid <= smp_valid;
  end

  mceq_clock_gate u_sample_gate (
    .clk(clk),
    .en(smp_valid),
    .test_en(scan_en),
    .gclk(sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_data <= smp_data;
  end

  // taps
  logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] butterfly_taps;
  logic [TAPS-5:0][1:0][TAP_WIDTH-1:0] other_taps;
  logic [8*CANCEL_TAPS-1:0][1:0][TAP_WIDTH-1:0] cancel_taps;
  logic [7:0][1:0][TAP_WIDTH-1:0] feedback_taps;

  assign cancel_taps = other_taps[8*CANCEL_TAPS-1:0];
  assign feedback_taps = other_taps[8*CANCEL_TAPS +: 8];

  // stages 3 to 5
  logic y_valid;
  logic [3:0][1:0][Y_WIDTH-1:0] y;

  mceq_butterfly u_butterfly (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .taps(butterfly_taps),
    .decision_valid(dec_valid),
    .decision_data(dec_data),
    .y_valid(y_valid),
    .y(y)
  );

  // stages 6 to 9
  logic [1:0] neighbor_valid;
  logic [1:0][15:0] neighbor_data;
  logic [1:0] neighbor_valid_stage8;
  logic [1:0][15:0] neighbor_data_stage8;
  logic u_valid;
  logic [3:0][1:0][U_WIDTH-1:0] u;

  assign neighbor_valid = {nhi_valid, nlo_valid};
  assign neighbor_data = {nhi_data, nlo_data};

  mceq_canceller #(
    .CANCEL_TAPS(CANCEL_TAPS)
  ) u_canceller (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .own_valid(y_valid),
    .own_y(y),
    .neighbor_valid(neighbor_valid),
    .neighbor_data(neighbor_data),
    .taps(cancel_taps),
    .neighbor_valid_stage8(neighbor_valid_stage8),
    .neighbor_data_stage8(neighbor_data_stage8),
    .u_valid(u_valid),
    .u(u)
  );

  // stages 10 to 12
  logic [15:0] final_decision;
  logic [7:0] error;

  mceq_dfe #(
    .CANCEL_TAPS(CANCEL_TAPS)
  ) u_dfe (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .u_valid(u_valid),
    .u(u),
    .taps(feedback_taps),
    .soft_valid(soft_valid),
    .soft_data(soft_data),
    .decision(final_decision),
    .error(error)
  );

  // configuration
  logic adapt_enable;
  logic [11:0] step;
  logic [1:0] phase;
  logic [15:0] passes;
  logic tap_write;
  logic [5:0] tap_index;
  logic [1:0][BUTTERFLY_WIDTH-1:0] tap_write_data;

  mceq_carrier_regs #(
    .CANCEL_TAPS(CANCEL_TAPS)
  ) u_regs (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .adapt_enable(adapt_enable),
    .step(step),
    .phase(phase),
    .passes(passes),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_write_data(tap_write_data),
    .butterfly_taps(butterfly_taps),
    .other_taps(other_taps)
  );

  // LMS engine and its memories
  logic sample_enable;
  logic sample_write;
  logic [7:0] sample_address;
  logic [63:0] sample_read_data;
  logic decision_enable;
  logic decision_write;
  logic [7:0] decision_address;
  logic [63:0] decision_write_data;
  logic [63:0] decision_read_data;

  mceq_lms #(
    .CANCEL_TAPS(CANCEL_TAPS)
  ) u_lms (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .adapt_enable(adapt_enable),
    .step(step),
    .phase(phase),
    .passes(passes),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_write_data(tap_write_data),
    .sample_valid(sample_valid),
    .neighbor_valid(neighbor_valid_stage8),
    .neighbor_data(neighbor_data_stage8),
    .own_valid(soft_valid),
    .own_decision(final_decision),
    .error(error),
    .sample_enable(sample_enable),
    .sample_write(sample_write),
    .sample_address(sample_address),
    .sample_read_data(sample_read_data),
    .decision_enable(decision_enable),
    .decision_write(decision_write),
    .decision_address(decision_address),
    .decision_write_data(decision_write_data),
    .decision_read_data(decision_read_data),
    .butterfly_taps(butterfly_taps),
    .other_taps(other_taps)
  );

  mceq_sram u_sample_ram (
    .clk(clk),
    .enable(sample_enable),
    .write_enable(sample_write),
    .address(sample_address),
    .write_data(sample_data),
    .read_data(sample_read_data)
  );

  mceq_sram u_decision_ram (
    .clk(clk),
    .enable(decision_enable),
    .write_enable(decision_write),
    .address(decision_address),
    .write_data(decision_write_data),
    .read_data(decision_read_data)
  );

endmodule
