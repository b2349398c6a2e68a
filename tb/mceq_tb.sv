// Self-checking testbench of mceq_top, playing the reference model's vectors
`timescale 1ns/1ps

module mceq_player #(
  parameter string RUN     = "",
  parameter string PREFIX  = "",
  parameter string NAME    = "",
  parameter bit    FIGURES = 1
) (
  output logic         core_rst_n,
  output logic         ring_rst_n,
  output logic [3:0]   smp_valid,
  output logic [255:0] smp_data,
  output logic         adjw_dec_in_valid,
  output logic [15:0]  adjw_dec_in,
  output logic         adje_dec_in_valid,
  output logic [15:0]  adje_dec_in,
  output logic         ring_in_valid,
  output logic         ring_in_sop,
  output logic [7:0]   ring_in_data,
  output logic [3:0]   ring_node_id,
  output logic         scan_en,
  output logic         test_mode,
  input  logic [3:0]   soft_valid,
  input  logic [255:0] soft_data,
  input  logic         adjw_dec_out_valid,
  input  logic [15:0]  adjw_dec_out,
  input  logic         adje_dec_out_valid,
  input  logic [15:0]  adje_dec_out,
  input  logic         ring_out_valid,
  input  logic         ring_out_sop,
  input  logic [7:0]   ring_out_data,
  output logic         done,
  output int           failures
);

  // Vector lines
  typedef struct packed {
    logic         spare;
    logic         core_rst_n;
    logic [3:0]   smp_valid;
    logic [255:0] smp_data;
    logic         adjw_valid;
    logic [15:0]  adjw_data;
    logic         adje_valid;
    logic [15:0]  adje_data;
  } core_in_t;

  typedef struct packed {
    logic [3:0]   taken;
    logic [5:0]   mask;
    logic [3:0]   soft_valid;
    logic [255:0] soft_data;
    logic         adjw_valid;
    logic [15:0]  adjw_data;
    logic         adje_valid;
    logic [15:0]  adje_data;
  } core_out_t;

  typedef struct packed {
    logic       spare;
    logic       ring_rst_n;
    logic       valid;
    logic       sop;
    logic [7:0] data;
  } ring_in_t;

  typedef struct packed {
    logic       spare;
    logic       mask;
    logic       valid;
    logic       sop;
    logic [7:0] data;
  } ring_out_t;

  // Limits from the specification
  localparam int  LATENCY         = 13;
  localparam int  LATENCY_LIMIT   = 17;
  localparam real MIN_RESET_NS    = 100.0;

  // The core logic leaves reset in the cycle that begins at the 21st core
  // edge after core_rst_n rises, and the ring logic at the 5th ring edge.
  localparam int  CORE_HOLD_LINES = 20;
  localparam int  RING_HOLD_LINES = 4;

  localparam longint BITS_PER_BLOCK = 16;
  localparam int  PRINT_DEFAULT   = 5;
  localparam int  WATCHDOG_MARGIN = 1000;

  core_in_t    core_in  [int];
  core_out_t   core_out [int];
  ring_in_t    ring_in  [int];
  ring_out_t   ring_out [int];
  logic [31:0] meta     [int];

  real   period;
  int    print_limit;
  string folder;
  int    cycles;
  int    ring_cycles;
  int    full_start;
  int    full_end;
  int    idle_start;
  int    idle_end;
  int    half_start;
  int    half_end;

  int    fail_count [string];
  int    pending [4][$];
  bit    core_reset_seen;
  bit    core_in_reset;
  int    core_hold_end;
  int    core_low_lines;
  bit    ring_in_reset;
  int    ring_hold_end;
  int    ring_low_lines;
  longint decided_bits;

  function automatic string label();
    return NAME == "" ? "" : {NAME, ": "};
  endfunction

  function automatic void fail(string check, string text);
    if (!fail_count.exists(check))
      fail_count[check] = 0;
    fail_count[check]++;
    failures++;
    if (fail_count[check] <= print_limit)
      $display("%sFAILED %s: %s", label(), check, text);
  endfunction

  task automatic wait_until(real at_ns);
    real delta;
    delta = at_ns - $realtime;
    if (delta > 0.0)
      #(delta);
  endtask

  // Loading
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail("input", $sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    string root;
    string run;
    string meta_path;

    root = "tests/cases";
    void'($value$plusargs("cases=%s", root));
    run = RUN;
    if (run == "" && !$value$plusargs("test=%s", run)) begin
      fail("input", "no +test=<run> given");
      return;
    end
    folder = {root, "/", run, "/", PREFIX};

    meta_path = {folder, "meta.hex"};
    if (PREFIX != "") begin
      int fd;
      fd = $fopen(meta_path, "r");
      if (fd == 0)
        meta_path = {root, "/", run, "/meta.hex"};
      else
        $fclose(fd);
    end
    if (!readable(meta_path))
      return;
    $readmemh(meta_path, meta);
    if (meta.num() < 10) begin
      fail("input", $sformatf("%s holds %0d values, 10 expected", meta_path, meta.num()));
      return;
    end
    cycles      = meta[0];
    ring_cycles = meta[1];
    full_start  = meta[3];
    full_end    = meta[4];
    idle_start  = meta[5];
    idle_end    = meta[6];
    half_start  = meta[7];
    half_end    = meta[8];
    if (cycles <= 0 || cycles != 10 * ring_cycles)
      fail("input", $sformatf("%0d core cycles and %0d ring cycles in %s", cycles, ring_cycles, meta_path));
    if (full_end < full_start || idle_end < idle_start || half_end < half_start
        || full_end > cycles || idle_end > cycles || half_end > cycles)
      fail("input", "a window of the run lies outside it");
    if (meta[9] > 1)
      fail("input", $sformatf("test_mode value %0d", meta[9]));

    if (!readable({folder, "core_in.hex"}) || !readable({folder, "core_out.hex"})
        || !readable({folder, "ring_in.hex"}) || !readable({folder, "ring_out.hex"}))
      return;
    $readmemh({folder, "core_in.hex"}, core_in);
    $readmemh({folder, "core_out.hex"}, core_out);
    $readmemh({folder, "ring_in.hex"}, ring_in);
    $readmemh({folder, "ring_out.hex"}, ring_out);
    if (core_in.num() != cycles || core_out.num() != cycles)
      fail("input", $sformatf("%0d core_in and %0d core_out lines for %0d cycles",
                              core_in.num(), core_out.num(), cycles));
    if (ring_in.num() != ring_cycles || ring_out.num() != ring_cycles)
      fail("input", $sformatf("%0d ring_in and %0d ring_out lines for %0d ring cycles",
                              ring_in.num(), ring_out.num(), ring_cycles));
    foreach (core_in[k])
      if (core_in[k].spare !== 1'b0 || $isunknown(core_in[k]))
        fail("input", $sformatf("core_in line %0d is malformed", k));
    foreach (core_out[k])
      if ($isunknown(core_out[k]))
        fail("input", $sformatf("core_out line %0d is malformed", k));
    foreach (ring_in[m])
      if (ring_in[m].spare !== 1'b0 || $isunknown(ring_in[m]))
        fail("input", $sformatf("ring_in line %0d is malformed", m));
    foreach (ring_out[m])
      if (ring_out[m].spare !== 1'b0 || $isunknown(ring_out[m]))
        fail("input", $sformatf("ring_out line %0d is malformed", m));
  endtask

  // Stimulus
  function automatic void apply_core(int k);
    core_in_t line;
    line = core_in[k];
    core_rst_n        = line.core_rst_n;
    smp_valid         = line.smp_valid;
    smp_data          = line.smp_data;
    adjw_dec_in_valid = line.adjw_valid;
    adjw_dec_in       = line.adjw_data;
    adje_dec_in_valid = line.adje_valid;
    adje_dec_in       = line.adje_data;

    if (!line.core_rst_n) begin
      core_reset_seen = 1;
      core_in_reset   = 1;
      core_low_lines++;
    end
    else if (core_in_reset) begin
      core_in_reset = 0;
      core_hold_end = k + CORE_HOLD_LINES;
      if (core_low_lines * period < MIN_RESET_NS - 0.001)
        fail("input", $sformatf("core_rst_n low for %.1f ns before cycle %0d", core_low_lines * period, k));
      core_low_lines = 0;
    end
  endfunction

  function automatic void apply_ring(int m);
    ring_in_t line;
    line = ring_in[m];
    ring_rst_n    = line.ring_rst_n;
    ring_in_valid = line.valid;
    ring_in_sop   = line.sop;
    ring_in_data  = line.data;

    if (!line.ring_rst_n) begin
      ring_in_reset = 1;
      ring_low_lines++;
    end
    else if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_hold_end = m + RING_HOLD_LINES;
      if (ring_low_lines * 10.0 * period < MIN_RESET_NS - 0.001)
        fail("input", $sformatf("ring_rst_n low for %.1f ns before ring cycle %0d", ring_low_lines * 10.0 * period, m));
      ring_low_lines = 0;
    end
  endfunction

  // Output comparison
  function automatic void check_core(int k);
    core_out_t expect_line;
    logic         got_valid;
    logic [63:0]  got_data;
    logic [63:0]  expect_data;
    expect_line = core_out[k];

    for (int c = 0; c < 4; c++) begin
      if (!expect_line.mask[c])
        continue;
      got_valid   = soft_valid[c];
      got_data    = soft_data[64*c +: 64];
      expect_data = expect_line.soft_data[64*c +: 64];
      if ($isunknown({got_valid, got_data}))
        fail($sformatf("unknown soft%0d", c), $sformatf("cycle %0d: got %b %h", k, got_valid, got_data));
      else if (got_valid !== expect_line.soft_valid[c] || got_data !== expect_data)
        fail($sformatf("soft%0d", c), $sformatf("cycle %0d: expected %b %h, got %b %h",
             k, expect_line.soft_valid[c], expect_data, got_valid, got_data));
    end

    if (expect_line.mask[4]) begin
      if ($isunknown(adjw_dec_out_valid) || (expect_line.adjw_valid && $isunknown(adjw_dec_out)))
        fail("unknown adjw", $sformatf("cycle %0d: got %b %h", k, adjw_dec_out_valid, adjw_dec_out));
      else if (adjw_dec_out_valid !== expect_line.adjw_valid
               || (expect_line.adjw_valid && adjw_dec_out !== expect_line.adjw_data))
        fail("adjw", $sformatf("cycle %0d: expected %b %h, got %b %h",
             k, expect_line.adjw_valid, expect_line.adjw_data, adjw_dec_out_valid, adjw_dec_out));
    end

    if (expect_line.mask[5]) begin
      if ($isunknown(adje_dec_out_valid) || (expect_line.adje_valid && $isunknown(adje_dec_out)))
        fail("unknown adje", $sformatf("cycle %0d: got %b %h", k, adje_dec_out_valid, adje_dec_out));
      else if (adje_dec_out_valid !== expect_line.adje_valid
               || (expect_line.adje_valid && adje_dec_out !== expect_line.adje_data))
        fail("adje", $sformatf("cycle %0d: expected %b %h, got %b %h",
             k, expect_line.adje_valid, expect_line.adje_data, adje_dec_out_valid, adje_dec_out));
    end

    // Output valids stay low from the fall of core_rst_n to the end of the hold
    if (core_in_reset || k <= core_hold_end)
      if (soft_valid !== 4'b0 || adjw_dec_out_valid !== 1'b0 || adje_dec_out_valid !== 1'b0)
        fail("reset valid", $sformatf("cycle %0d: soft_valid %b adjw %b adje %b during core reset",
             k, soft_valid, adjw_dec_out_valid, adje_dec_out_valid));

    // Taken blocks against soft_valid
    for (int c = 0; c < 4; c++) begin
      if (core_reset_seen && soft_valid[c] === 1'b1) begin
        if (pending[c].size() == 0)
          fail("stray", $sformatf("cycle %0d: soft_valid[%0d] with no taken block in the last %0d cycles",
               k, c, LATENCY_LIMIT));
        else begin
          int taken_cycle;
          taken_cycle = pending[c].pop_front();
          if (k - taken_cycle != LATENCY)
            fail("latency", $sformatf("cycle %0d: carrier %0d block taken in cycle %0d left after %0d cycles",
                 k, c, taken_cycle, k - taken_cycle));
        end
      end

      if (expect_line.taken[c])
        pending[c].push_back(k);

      while (pending[c].size() > 0 && pending[c][0] + LATENCY_LIMIT <= k) begin
        fail("latency limit", $sformatf("cycle %0d: carrier %0d block taken in cycle %0d has not left",
             k, c, pending[c][0]));
        void'(pending[c].pop_front());
      end
    end

    if (k >= full_start && k < full_end)
      for (int c = 0; c < 4; c++)
        if (soft_valid[c] === 1'b1)
          decided_bits += BITS_PER_BLOCK;
  endfunction

  function automatic void check_ring(int m);
    ring_out_t expect_line;
    expect_line = ring_out[m];

    if (expect_line.mask) begin
      if ($isunknown(ring_out_valid) || (expect_line.valid && $isunknown({ring_out_sop, ring_out_data})))
        fail("unknown ring", $sformatf("ring cycle %0d: got %b %b %h", m, ring_out_valid, ring_out_sop, ring_out_data));
      else if (ring_out_valid !== expect_line.valid
               || (expect_line.valid && {ring_out_sop, ring_out_data} !== {expect_line.sop, expect_line.data}))
        fail("ring", $sformatf("ring cycle %0d: expected %b %b %h, got %b %b %h", m,
             expect_line.valid, expect_line.sop, expect_line.data, ring_out_valid, ring_out_sop, ring_out_data));
    end

    if ((ring_in_reset || m <= ring_hold_end) && ring_out_valid !== 1'b0)
      fail("reset valid", $sformatf("ring cycle %0d: ring_out_valid %b during ring reset", m, ring_out_valid));
  endfunction

  // Summary
  function automatic void report();
    for (int c = 0; c < 4; c++)
      foreach (pending[c][i])
        if (pending[c][i] + LATENCY < cycles)
          fail("latency", $sformatf("carrier %0d block taken in cycle %0d never left", c, pending[c][i]));
    foreach (fail_count[check])
      $display("%s%s: %0d failures", label(), check, fail_count[check]);
    if (!FIGURES)
      return;
    $display("FIGURE cycles %0d", cycles);
    if (full_end > full_start) begin
      $display("FIGURE throughput_gbps %.3f", decided_bits / ((full_end - full_start) * period));
      $display("FIGURE full_start_ns %.3f", full_start * period);
      $display("FIGURE full_end_ns %.3f", full_end * period);
      $display("FIGURE idle_start_ns %.3f", idle_start * period);
      $display("FIGURE idle_end_ns %.3f", idle_end * period);
      $display("FIGURE half_start_ns %.3f", half_start * period);
      $display("FIGURE half_end_ns %.3f", half_end * period);
    end
  endfunction

  // Player
  initial begin
    done     = 0;
    failures = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    if (!$value$plusargs("print_limit=%d", print_limit))
      print_limit = PRINT_DEFAULT;

    // Resets are driven high at time 0, so that line 0 gives a real falling edge.
    core_rst_n        = 1;
    ring_rst_n        = 1;
    smp_valid         = '0;
    smp_data          = '0;
    adjw_dec_in_valid = 0;
    adjw_dec_in       = '0;
    adje_dec_in_valid = 0;
    adje_dec_in       = '0;
    ring_in_valid     = 0;
    ring_in_sop       = 0;
    ring_in_data      = '0;
    ring_node_id      = '0;
    scan_en           = 0;
    test_mode         = 0;

    // Every bench variable is set here, because gate runs start them random.
    core_reset_seen = 0;
    core_in_reset   = 0;
    core_hold_end   = -1;
    core_low_lines  = 0;
    ring_in_reset   = 0;
    ring_hold_end   = -1;
    ring_low_lines  = 0;
    decided_bits    = 0;
    cycles          = 0;
    ring_cycles     = 0;
    full_start      = 0;
    full_end        = 0;
    idle_start      = 0;
    idle_end        = 0;
    half_start      = 0;
    half_end        = 0;

    load_case();
    if (failures == 0) begin
      ring_node_id = meta[2][3:0];
      scan_en      = meta[9][0];
      test_mode    = meta[9][0];

      fork
        begin
          wait_until((cycles + WATCHDOG_MARGIN) * period);
          $display("BENCH FAIL: watchdog after %0d cycles", cycles + WATCHDOG_MARGIN);
          $finish;
        end
      join_none

      for (int k = 0; k < cycles; k++) begin
        wait_until((k + 0.2) * period);
        apply_core(k);
        if (k % 10 == 0) begin
          wait_until((k + 0.5) * period);
          apply_ring(k / 10);
        end
        if (k % 10 == 9) begin
          wait_until((k + 0.75) * period);
          check_ring(k / 10);
        end
        wait_until((k + 0.9) * period);
        check_core(k);
      end
    end

    report();
    done = 1;
  end

endmodule


module mceq_clocks (
  output logic core_clk,
  output logic ring_clk
);

  function automatic real core_period();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    return period;
  endfunction

  initial begin
    real period;
    period   = core_period();
    core_clk = 0;
    for (longint k = 1; ; k++) begin
      #(k * period - $realtime);
      core_clk = 1;
      #((k + 0.5) * period - $realtime);
      core_clk = 0;
    end
  end

  // Ring edges come a quarter of a core period after a core edge, so that
  // no edges coincide.
  initial begin
    real period;
    period   = core_period();
    ring_clk = 0;
    for (longint m = 0; ; m++) begin
      #((10 * m + 0.25) * period - $realtime);
      ring_clk = 1;
      #((10 * m + 5.25) * period - $realtime);
      ring_clk = 0;
    end
  end

endmodule


module mceq_tb;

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
  logic [3:0]   ring_node_id;
  logic         scan_en;
  logic         test_mode;
  logic [18:0]  scan_out;
  logic         done;
  int           failures;

  mceq_clocks clocks (
    .core_clk (core_clk),
    .ring_clk (ring_clk)
  );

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
    .ring_node_id       (ring_node_id),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (19'b0),
    .scan_out           (scan_out)
  );

  mceq_player player (
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .smp_valid          (smp_valid),
    .smp_data           (smp_data),
    .adjw_dec_in_valid  (adjw_dec_in_valid),
    .adjw_dec_in        (adjw_dec_in),
    .adje_dec_in_valid  (adje_dec_in_valid),
    .adje_dec_in        (adje_dec_in),
    .ring_in_valid      (ring_in_valid),
    .ring_in_sop        (ring_in_sop),
    .ring_in_data       (ring_in_data),
    .ring_node_id       (ring_node_id),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .soft_valid         (soft_valid),
    .soft_data          (soft_data),
    .adjw_dec_out_valid (adjw_dec_out_valid),
    .adjw_dec_out       (adjw_dec_out),
    .adje_dec_out_valid (adje_dec_out_valid),
    .adje_dec_out       (adje_dec_out),
    .ring_out_valid     (ring_out_valid),
    .ring_out_sop       (ring_out_sop),
    .ring_out_data      (ring_out_data),
    .done               (done),
    .failures           (failures)
  );

  // Verdict
  initial begin
    // The player clears done at time zero; a start state of ones must not
    // read as a finished run.
    #1;
    wait (done);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
