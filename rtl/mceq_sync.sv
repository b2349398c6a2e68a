// Two-flop synchronizer with an optional asynchronous clear
module mceq_sync #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // unread when CLEAR is 0
  input  logic             clear_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  if (CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge clear_n) begin
      if (!clear_n) begin
        meta_q <= '0;
        sync_q <= '0;
      end else begin
        meta_q <= d;
        sync_q <= meta_q;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta_q <= d;
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
