// Error-power monitor
//
// Each carrier's soft symbols are taken from the output station, sliced again,
// and the squared errors of every valid block are summed over a window of 2^W
// cycles. The sum goes through three registers (symbol powers, block power,
// total), and at a window's end the total is snapshot into MON_POWER, so the
// snapshot changes at the end of the third cycle after the window's last one.
// The total is wide enough for the longest window, and the snapshot saturates
// it to 31 bits with bit 31 as the flag.
module mceq_monitor (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [4:0]   window,
  input  logic [3:0]   soft_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // the error depends only on the low six bits of each part
  input  logic [255:0] soft_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [127:0] power
);

  logic [19:0] cycle_q;
  logic [4:0]  window_bits;
  logic [19:0] window_mask;
  logic        window_end;
  logic [3:1]  window_end_q;

  // window counter
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 20'd1;
    end
  end

  always_comb begin
    window_bits = window;
    if (window < 5'd4) begin
      window_bits = 5'd4;
    end else if (window > 5'd20) begin
      window_bits = 5'd20;
    end
  end

  assign window_mask = ~(20'hfffff << window_bits);
  assign window_end = (cycle_q & window_mask) == window_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_end_q <= '0;
    end else begin
      window_end_q <= {window_end_q[2:1], window_end};
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic [11:0] symbol_power [4];
    logic [11:0] symbol_power_q [4];
    logic        symbol_valid_q;
    logic [13:0] block_power;
    logic [13:0] block_power_q;
    logic        block_valid_q;
    logic [33:0] total_q;
    logic        saturated;
    logic [31:0] snapshot_q;
    logic        symbol_clk;
    logic        block_clk;
    logic        total_clk;
    logic        snapshot_clk;

    // squared errors
    for (genvar s = 0; s < 4; s++) begin : g_symbol
      logic signed [5:0]  error_i;
      logic signed [5:0]  error_q;
      logic        [10:0] square_i;
      logic        [10:0] square_q;

      // The grid points are all 32 modulo 64 and every error lies in -32..31,
      // so the error is the low six bits of a - 32.
      assign error_i = {~soft_data[64*c + 16*s + 5], soft_data[64*c + 16*s +: 5]};
      assign error_q = {~soft_data[64*c + 16*s + 13], soft_data[64*c + 16*s + 8 +: 5]};
      assign square_i = 11'(12'(error_i) * 12'(error_i));
      assign square_q = 11'(12'(error_q) * 12'(error_q));
      assign symbol_power[s] = 12'(square_i) + 12'(square_q);
    end

    mceq_clock_gate u_symbol_gate (
      .clk    (clk),
      .en     (soft_valid[c]),
      .test_en(scan_en),
      .gclk   (symbol_clk)
    );

    always_ff @(posedge symbol_clk) begin
      symbol_power_q <= symbol_power;
    end

    // block power
    assign block_power = 14'(symbol_power_q[0]) + 14'(symbol_power_q[1]) + 14'(symbol_power_q[2]) + 14'(symbol_power_q[3]);

    mceq_clock_gate u_block_gate (
      .clk    (clk),
      .en     (symbol_valid_q),
      .test_en(scan_en),
      .gclk   (block_clk)
    );

    always_ff @(posedge block_clk) begin
      block_power_q <= block_power;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        symbol_valid_q <= 1'b0;
        block_valid_q <= 1'b0;
      end else begin
        symbol_valid_q <= soft_valid[c];
        block_valid_q <= symbol_valid_q;
      end
    end

    // total of the window
    mceq_clock_gate u_total_gate (
      .clk    (clk),
      .en     (rst || window_end_q[3] || block_valid_q),
      .test_en(scan_en),
      .gclk   (total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (rst) begin
        total_q <= '0;
      end else if (window_end_q[3]) begin
        total_q <= block_valid_q ? 34'(block_power_q) : '0;
      end else begin
        total_q <= total_q + 34'(block_power_q);
      end
    end

    // snapshot
    assign saturated = total_q[33:31] != '0;

    mceq_clock_gate u_snapshot_gate (
      .clk    (clk),
      .en     (rst || window_end_q[3]),
      .test_en(scan_en),
      .gclk   (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (rst) begin
        snapshot_q <= '0;
      end else begin
        snapshot_q <= saturated ? '1 : {1'b0, total_q[30:0]};
      end
    end

    assign power[32*c +: 32] = snapshot_q;
  end

endmodule
