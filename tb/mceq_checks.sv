// Rules at the partition ports and the carrier clocks, bound into the design
`timescale 1ns/1ps

// Configuration handshake of one partition
module mceq_cfg_check #(
  parameter int PRINT_LIMIT = 5
) (
  input logic        clk,
  input logic        rst,
  input logic        cfg_req,
  input logic        cfg_write,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata
);

  // The port registers rst like a request, so both reach the outputs two
  // cycles later. Checking starts two cycles after rst is first seen, because
  // the outputs are undefined before the first reset.
  logic [1:0] request_q;
  logic [1:0] read_q;
  logic [1:0] reset_q;
  int         armed;
  int         failures;

  initial begin
    armed    = 0;
    failures = 0;
  end

  always @(posedge clk) begin
    if (armed == 2) begin
      if (cfg_ack !== 1'b0 && !(cfg_ack === 1'b1 && request_q[1] === 1'b1 && reset_q[1] === 1'b0)) begin
        failures++;
        if (failures <= PRINT_LIMIT)
          $error("%m: cfg_ack %b at %.1f ns, with cfg_req %b and rst %b two cycles before", cfg_ack, $realtime,
                 request_q[1], reset_q[1]);
      end
      if (cfg_rdata !== '0 && !(cfg_ack === 1'b1 && read_q[1] === 1'b1)) begin
        failures++;
        if (failures <= PRINT_LIMIT)
          $error("%m: cfg_rdata %h at %.1f ns outside the acknowledge of a read", cfg_rdata, $realtime);
      end
    end

    request_q <= {request_q[0], cfg_req};
    read_q    <= {read_q[0], cfg_req && !cfg_write};
    reset_q   <= {reset_q[0], rst};
    if (armed == 0 && rst === 1'b1)
      armed <= 1;
    else if (armed == 1)
      armed <= 2;
  end

endmodule


// Root clock gates through a core reset
module mceq_clock_check #(
  parameter int PRINT_LIMIT = 5
) (
  input logic       core_clk,
  input logic       core_rst_n,
  input logic [3:0] carrier_clk
);

  // The core logic takes its reset at the 4th core edge after core_rst_n
  // falls, which opens a closed root gate for the 5th edge, and leaves it at
  // the 21st edge after core_rst_n rises.
  localparam int FIRST_EDGE = 5;
  localparam int LAST_EDGE  = 21;

  int low_edges;
  int high_edges;
  bit in_reset;
  int pulses [4];
  int counted [4];
  int failures;

  initial begin
    low_edges  = 0;
    high_edges = LAST_EDGE + 1;
    in_reset   = 0;
    failures   = 0;
    foreach (pulses[c]) begin
      pulses[c]  = 0;
      counted[c] = 0;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    always @(posedge carrier_clk[c])
      pulses[c]++;
  end

  // core edges since the fall and since the rise
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end
    else if (high_edges <= LAST_EDGE)
      high_edges++;
    in_reset = low_edges >= FIRST_EDGE && (core_rst_n === 1'b0 || high_edges <= LAST_EDGE);
    if (core_rst_n === 1'b1 && high_edges > LAST_EDGE)
      low_edges = 0;
  end

  // Pulses are counted half a cycle after the core edge, away from it
  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (in_reset && pulses[c] - counted[c] != 1) begin
        failures++;
        if (failures <= PRINT_LIMIT)
          $error("%m: carrier %0d clock gave %0d pulses at the core edge before %.1f ns, in a core reset",
                 c, pulses[c] - counted[c], $realtime);
      end
      counted[c] = pulses[c];
    end
  end

endmodule


bind mceq_carrier mceq_cfg_check u_cfg_check (
  .clk      (clk),
  .rst      (rst),
  .cfg_req  (cfg_req),
  .cfg_write(cfg_write),
  .cfg_ack  (cfg_ack),
  .cfg_rdata(cfg_rdata)
);

bind mceq_top mceq_clock_check u_clock_check (
  .core_clk   (core_clk),
  .core_rst_n (core_rst_n),
  .carrier_clk(carrier_clk)
);
