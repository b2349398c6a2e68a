// Two mceq_top instances joined at their adjacent ports, west A and east B
`timescale 1ns/1ps

module mceq_linked_tb;

  logic core_clk;
  logic ring_clk;

  // West instance A
  logic         a_core_rst_n;
  logic         a_ring_rst_n;
  logic [3:0]   a_smp_valid;
  logic [255:0] a_smp_data;
  logic [3:0]   a_soft_valid;
  logic [255:0] a_soft_data;
  logic         a_adjw_dec_in_valid;
  logic [15:0]  a_adjw_dec_in;
  logic         a_adjw_dec_out_valid;
  logic [15:0]  a_adjw_dec_out;
  logic         a_adje_dec_out_valid;
  logic [15:0]  a_adje_dec_out;
  logic         a_ring_in_valid;
  logic         a_ring_in_sop;
  logic [7:0]   a_ring_in_data;
  logic         a_ring_out_valid;
  logic         a_ring_out_sop;
  logic [7:0]   a_ring_out_data;
  logic [3:0]   a_ring_node_id;
  logic         a_scan_en;
  logic         a_test_mode;
  logic [18:0]  a_scan_out;
  logic         a_done;
  int           a_failures;

  // East instance B
  logic         b_core_rst_n;
  logic         b_ring_rst_n;
  logic [3:0]   b_smp_valid;
  logic [255:0] b_smp_data;
  logic [3:0]   b_soft_valid;
  logic [255:0] b_soft_data;
  logic         b_adjw_dec_out_valid;
  logic [15:0]  b_adjw_dec_out;
  logic         b_adje_dec_in_valid;
  logic [15:0]  b_adje_dec_in;
  logic         b_adje_dec_out_valid;
  logic [15:0]  b_adje_dec_out;
  logic         b_ring_in_valid;
  logic         b_ring_in_sop;
  logic [7:0]   b_ring_in_data;
  logic         b_ring_out_valid;
  logic         b_ring_out_sop;
  logic [7:0]   b_ring_out_data;
  logic [3:0]   b_ring_node_id;
  logic         b_scan_en;
  logic         b_test_mode;
  logic [18:0]  b_scan_out;
  logic         b_done;
  int           b_failures;

  // The players' own values for the joined ports are not used
  logic         unused_a_adje_valid;
  logic [15:0]  unused_a_adje_data;
  logic         unused_b_adjw_valid;
  logic [15:0]  unused_b_adjw_data;

  mceq_clocks clocks (
    .core_clk (core_clk),
    .ring_clk (ring_clk)
  );

  mceq_top dut_west (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (a_core_rst_n),
    .ring_rst_n         (a_ring_rst_n),
    .smp_valid          (a_smp_valid),
    .smp_data           (a_smp_data),
    .soft_valid         (a_soft_valid),
    .soft_data          (a_soft_data),
    .adjw_dec_in_valid  (a_adjw_dec_in_valid),
    .adjw_dec_in        (a_adjw_dec_in),
    .adjw_dec_out_valid (a_adjw_dec_out_valid),
    .adjw_dec_out       (a_adjw_dec_out),
    .adje_dec_in_valid  (b_adjw_dec_out_valid),
    .adje_dec_in        (b_adjw_dec_out),
    .adje_dec_out_valid (a_adje_dec_out_valid),
    .adje_dec_out       (a_adje_dec_out),
    .ring_in_valid      (a_ring_in_valid),
    .ring_in_sop        (a_ring_in_sop),
    .ring_in_data       (a_ring_in_data),
    .ring_out_valid     (a_ring_out_valid),
    .ring_out_sop       (a_ring_out_sop),
    .ring_out_data      (a_ring_out_data),
    .ring_node_id       (a_ring_node_id),
    .scan_en            (a_scan_en),
    .test_mode          (a_test_mode),
    .scan_in            (19'b0),
    .scan_out           (a_scan_out)
  );

  mceq_top dut_east (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (b_core_rst_n),
    .ring_rst_n         (b_ring_rst_n),
    .smp_valid          (b_smp_valid),
    .smp_data           (b_smp_data),
    .soft_valid         (b_soft_valid),
    .soft_data          (b_soft_data),
    .adjw_dec_in_valid  (a_adje_dec_out_valid),
    .adjw_dec_in        (a_adje_dec_out),
    .adjw_dec_out_valid (b_adjw_dec_out_valid),
    .adjw_dec_out       (b_adjw_dec_out),
    .adje_dec_in_valid  (b_adje_dec_in_valid),
    .adje_dec_in        (b_adje_dec_in),
    .adje_dec_out_valid (b_adje_dec_out_valid),
    .adje_dec_out       (b_adje_dec_out),
    .ring_in_valid      (b_ring_in_valid),
    .ring_in_sop        (b_ring_in_sop),
    .ring_in_data       (b_ring_in_data),
    .ring_out_valid     (b_ring_out_valid),
    .ring_out_sop       (b_ring_out_sop),
    .ring_out_data      (b_ring_out_data),
    .ring_node_id       (b_ring_node_id),
    .scan_en            (b_scan_en),
    .test_mode          (b_test_mode),
    .scan_in            (19'b0),
    .scan_out           (b_scan_out)
  );

  mceq_player #(
    .RUN     ("linked"),
    .PREFIX  ("a_"),
    .NAME    ("A"),
    .FIGURES (0)
  ) player_west (
    .core_rst_n         (a_core_rst_n),
    .ring_rst_n         (a_ring_rst_n),
    .smp_valid          (a_smp_valid),
    .smp_data           (a_smp_data),
    .adjw_dec_in_valid  (a_adjw_dec_in_valid),
    .adjw_dec_in        (a_adjw_dec_in),
    .adje_dec_in_valid  (unused_a_adje_valid),
    .adje_dec_in        (unused_a_adje_data),
    .ring_in_valid      (a_ring_in_valid),
    .ring_in_sop        (a_ring_in_sop),
    .ring_in_data       (a_ring_in_data),
    .ring_node_id       (a_ring_node_id),
    .scan_en            (a_scan_en),
    .test_mode          (a_test_mode),
    .soft_valid         (a_soft_valid),
    .soft_data          (a_soft_data),
    .adjw_dec_out_valid (a_adjw_dec_out_valid),
    .adjw_dec_out       (a_adjw_dec_out),
    .adje_dec_out_valid (a_adje_dec_out_valid),
    .adje_dec_out       (a_adje_dec_out),
    .ring_out_valid     (a_ring_out_valid),
    .ring_out_sop       (a_ring_out_sop),
    .ring_out_data      (a_ring_out_data),
    .done               (a_done),
    .failures           (a_failures)
  );

  mceq_player #(
    .RUN     ("linked"),
    .PREFIX  ("b_"),
    .NAME    ("B"),
    .FIGURES (0)
  ) player_east (
    .core_rst_n         (b_core_rst_n),
    .ring_rst_n         (b_ring_rst_n),
    .smp_valid          (b_smp_valid),
    .smp_data           (b_smp_data),
    .adjw_dec_in_valid  (unused_b_adjw_valid),
    .adjw_dec_in        (unused_b_adjw_data),
    .adje_dec_in_valid  (b_adje_dec_in_valid),
    .adje_dec_in        (b_adje_dec_in),
    .ring_in_valid      (b_ring_in_valid),
    .ring_in_sop        (b_ring_in_sop),
    .ring_in_data       (b_ring_in_data),
    .ring_node_id       (b_ring_node_id),
    .scan_en            (b_scan_en),
    .test_mode          (b_test_mode),
    .soft_valid         (b_soft_valid),
    .soft_data          (b_soft_data),
    .adjw_dec_out_valid (b_adjw_dec_out_valid),
    .adjw_dec_out       (b_adjw_dec_out),
    .adje_dec_out_valid (b_adje_dec_out_valid),
    .adje_dec_out       (b_adje_dec_out),
    .ring_out_valid     (b_ring_out_valid),
    .ring_out_sop       (b_ring_out_sop),
    .ring_out_data      (b_ring_out_data),
    .done               (b_done),
    .failures           (b_failures)
  );

  // Verdict
  initial begin
    // The players clear done at time zero; a start state of ones must not
    // read as a finished run.
    #1;
    wait (a_done && b_done);
    if (a_failures + b_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures in A, %0d in B", a_failures, b_failures);
    $finish;
  end

endmodule
