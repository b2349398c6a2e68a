// Reset synchronizer of one clock domain
//
// The first stage clears at once and releases on the second edge, and its
// output only masks the domain's output valids at the ports. A second stage
// without a reset brings that into the clock, so assertion and release are both
// synchronous, and a last register, held HOLD_CYCLES beyond release, drives
// every synchronous reset of the domain. In test mode both outputs follow the port.
module mceq_reset_sync #(
  parameter int HOLD_CYCLES = 0,
  parameter int COUNT_WIDTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic arst_n,
  output logic rst
);

  logic async_n;
  logic settled_n;
  logic rst_q;

  // asynchronous stage
  mceq_sync #(
    .WIDTH(1),
    .CLEAR(1'b1)
  ) u_async_stage (
    .clk    (clk),
    .clear_n(rst_n),
    .d      (1'b1),
    .q      (async_n)
  );

  // synchronous stage
  mceq_sync #(
    .WIDTH(1),
    .CLEAR(1'b0)
  ) u_sync_stage (
    .clk    (clk),
    .clear_n(1'b1),
    .d      (async_n),
    .q      (settled_n)
  );

  // hold beyond release
  if (HOLD_CYCLES > 0) begin : g_hold
    logic [COUNT_WIDTH-1:0] hold_count_q;

    always_ff @(posedge clk) begin
      if (!settled_n) begin
        hold_count_q <= COUNT_WIDTH'(HOLD_CYCLES);
      end else if (hold_count_q != '0) begin
        hold_count_q <= hold_count_q - 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      rst_q <= !settled_n || hold_count_q != '0;
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      rst_q <= !settled_n;
    end
  end

  // test mode bypass
  assign arst_n = test_mode ? rst_n : async_n;
  assign rst = test_mode ? !rst_n : rst_q;

endmodule
