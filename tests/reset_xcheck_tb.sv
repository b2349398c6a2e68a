// Four-state run of mceq_top: no control output is unknown once a reset has acted
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD  = 1.0;
  localparam real RING_PERIOD  = 10.0;
  localparam real RESET_NS     = 100.0;
  localparam int  RESET_EDGES  = 4;
  // A partition registers its rst port once before its logic takes it.
  localparam int  PARTITION_RESET_EDGES = 2;
  localparam int  PRINT_LIMIT  = 5;
  localparam logic [3:0] NODE  = 4'h3;

  logic         core_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic [3:0]   smp_valid;
  logic [255:0] smp_data;
  logic [3:0]   soft_valid;
  logic [255:0] soft_data;
  logic         adjw_dec_in_valid;
  logic [15:0]  adjw_dec_in;
  logic         adjw_dec_out_valid;
  logic [15:0]  adjw_dec_out;
  logic         adje_dec_in_valid;
  logic [15:0]  adje_dec_in;
  logic         adje_dec_out_valid;
  logic [15:0]  adje_dec_out;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [7:0]   ring_out_data;
  logic [18:0]  scan_out;

  mceq_top dut (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .soft_valid         (soft_valid),
    .soft_data          (soft_data),
    .adjw_dec_in_valid  (adjw_dec_in_valid),
    .adjw_dec_in        (adjw_dec_in),
    .adjw_dec_out_valid (adjw_dec_out_valid),
    .adjw_dec_out       (adjw_dec_out),
    .adje_dec_in_valid  (adje_dec_in_valid),
    .adje_dec_in        (adje_dec_in),
    .adje_dec_out_valid (adje_dec_out_valid),
    .adje_dec_out       (adje_dec_out),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sop        (ring_in_sop),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_sop       (ring_out_sop),
    .ring_out_data      (ring_out_data),
    .ring_node_id       (NODE),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (19'b0),
    .scan_out           (scan_out)
  );

  // Clocks: ring edges a quarter core period after core edges
  initial begin
    core_clk = 0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end
  initial begin
    ring_clk = 0;
    #(CORE_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs of the top and of each partition
  logic [3:0] carrier_soft_valid;
  logic [3:0] carrier_dec_valid;
  logic [3:0] carrier_cfg_ack;
  logic [3:0] carrier_rst;
  assign carrier_soft_valid = {dut.u_carrier3.soft_valid, dut.u_carrier2.soft_valid,
                               dut.u_carrier1.soft_valid, dut.u_carrier0.soft_valid};
  assign carrier_dec_valid  = {dut.u_carrier3.dec_valid, dut.u_carrier2.dec_valid,
                               dut.u_carrier1.dec_valid, dut.u_carrier0.dec_valid};
  assign carrier_cfg_ack    = {dut.u_carrier3.cfg_ack, dut.u_carrier2.cfg_ack,
                               dut.u_carrier1.cfg_ack, dut.u_carrier0.cfg_ack};
  assign carrier_rst        = {dut.u_carrier3.rst, dut.u_carrier2.rst,
                               dut.u_carrier1.rst, dut.u_carrier0.rst};

  int  unknown_count [string];
  int  core_checked;
  int  ring_checked;
  int  soft_seen;
  int  ack_seen;
  int  ring_seen;
  bit  core_armed;
  bit  ring_armed;
  bit  [3:0] carrier_armed;
  int  carrier_edges_reset [4];
  int  core_edges_low;
  int  ring_edges_low;

  function automatic int ones(logic [3:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 4; bit_index++)
      count += value[bit_index] === 1'b1;
    return count;
  endfunction

  function automatic void expect_known(string name, logic [3:0] value, string clock_name);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name))
        unknown_count[name] = 0;
      unknown_count[name]++;
      if (unknown_count[name] <= PRINT_LIMIT)
        $display("unknown %s = %b at %0.3f ns (%s)", name, value, $realtime, clock_name);
    end
  endfunction

  // A reset has acted from its fourth edge on, and checking stays on after.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_edges_low++;
      if (core_edges_low >= RESET_EDGES)
        core_armed = 1;
    end
    else
      core_edges_low = 0;
  end
  always @(posedge core_clk) begin
    for (int carrier = 0; carrier < 4; carrier++) begin
      if (carrier_rst[carrier] === 1'b1) begin
        carrier_edges_reset[carrier]++;
        if (carrier_edges_reset[carrier] >= PARTITION_RESET_EDGES)
          carrier_armed[carrier] = 1;
      end
      else
        carrier_edges_reset[carrier] = 0;
    end
  end
  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_edges_low++;
      if (ring_edges_low >= RESET_EDGES)
        ring_armed = 1;
    end
    else
      ring_edges_low = 0;
  end

  // Sampled late in each cycle, as the main bench does
  always @(posedge core_clk) begin
    #(0.9 * CORE_PERIOD);
    if (core_armed) begin
      core_checked++;
      expect_known("soft_valid", soft_valid, "core");
      expect_known("adjw_dec_out_valid", {3'b0, adjw_dec_out_valid}, "core");
      expect_known("adje_dec_out_valid", {3'b0, adje_dec_out_valid}, "core");
      expect_known("carrier soft_valid", carrier_soft_valid & carrier_armed, "core");
      expect_known("carrier dec_valid", carrier_dec_valid & carrier_armed, "core");
      expect_known("carrier cfg_ack", carrier_cfg_ack & carrier_armed, "core");
      soft_seen += ones(soft_valid);
      ack_seen += ones(carrier_cfg_ack);
    end
  end
  always @(posedge ring_clk) begin
    #(0.9 * RING_PERIOD);
    if (ring_armed) begin
      ring_checked++;
      expect_known("ring_out_valid", {3'b0, ring_out_valid}, "ring");
      expect_known("ring_out_sop", {3'b0, ring_out_sop}, "ring");
      if (ring_out_valid === 1'b1)
        ring_seen++;
    end
  end

  // Ring packets, one byte a ring cycle
  task automatic ring_byte(logic sop, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_sop   = sop;
    ring_in_data  = data;
  endtask

  task automatic ring_packet(logic [3:0] operation, logic [15:0] address, logic [31:0] data);
    ring_byte(1, {operation, NODE});
    ring_byte(0, address[15:8]);
    ring_byte(0, address[7:0]);
    ring_byte(0, data[31:24]);
    ring_byte(0, data[23:16]);
    ring_byte(0, data[15:8]);
    ring_byte(0, data[7:0]);
    ring_byte(0, 8'h00);
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_sop   = 0;
    ring_in_data  = 0;
    repeat (24) @(negedge ring_clk);
  endtask

  // Random samples and adjacent decisions on every core cycle
  bit traffic;
  always @(negedge core_clk) begin
    if (traffic) begin
      smp_valid         = $urandom_range(15, 0);
      smp_data          = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      adjw_dec_in_valid = $urandom_range(1, 0);
      adjw_dec_in       = $urandom;
      adje_dec_in_valid = $urandom_range(1, 0);
      adje_dec_in       = $urandom;
    end
  end

  initial begin
    void'($urandom(7));
    core_rst_n        = 1;
    ring_rst_n        = 1;
    smp_valid         = 0;
    smp_data          = 0;
    adjw_dec_in_valid = 0;
    adjw_dec_in       = 0;
    adje_dec_in_valid = 0;
    adje_dec_in       = 0;
    ring_in_valid     = 0;
    ring_in_sop       = 0;
    ring_in_data      = 0;
    traffic           = 0;

    // both resets at their minimum length from a start of unknowns
    #(2.3 * CORE_PERIOD);
    core_rst_n = 0;
    ring_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    ring_rst_n = 1;
    #(60 * CORE_PERIOD);

    // every carrier on, both links on, then traffic and register reads
    ring_packet(4'h2, 16'h0003, 32'h3);
    ring_packet(4'h2, 16'h0001, 32'hf);
    #(80 * CORE_PERIOD);
    traffic = 1;
    #(200 * CORE_PERIOD);
    for (int carrier = 0; carrier < 4; carrier++)
      ring_packet(4'h1, 16'h1003 + 16'h1000 * carrier, 32'h0);
    ring_packet(4'h1, 16'h0000, 32'h0);

    // core reset alone in mid-traffic, then ring reset alone
    #(3.6 * CORE_PERIOD);
    core_rst_n = 0;
    #(RESET_NS);
    core_rst_n = 1;
    #(100 * CORE_PERIOD);
    ring_packet(4'h2, 16'h0001, 32'h5);
    #(100 * CORE_PERIOD);
    ring_rst_n = 0;
    #(RESET_NS);
    ring_rst_n = 1;
    #(100 * CORE_PERIOD);
    ring_packet(4'h1, 16'h2003, 32'h0);
    #(100 * CORE_PERIOD);

    foreach (unknown_count[name])
      $display("%s: %0d unknown samples", name, unknown_count[name]);
    $display("reset_xcheck: %0d core and %0d ring cycles checked, %0d soft blocks, %0d acknowledges, %0d ring bytes",
             core_checked, ring_checked, soft_seen, ack_seen, ring_seen);
    if (unknown_count.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d signals unknown after reset", unknown_count.size());
    $finish;
  end

endmodule
