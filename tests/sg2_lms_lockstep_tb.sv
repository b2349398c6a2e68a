// Random lockstep run of the 1.0 GHz LMS engine against speed grade 2's
`timescale 1ns/1ps

module sg2_lms_lockstep_tb;

  import mceq_carrier_pkg::*;

  localparam int CANCEL_TAPS = 2;
  localparam int TAPS = 12 + 8 * CANCEL_TAPS;
  localparam int PRINT_LIMIT = 5;

  // Each pass needs about 530 cycles of adapt_enable, so the run must see at
  // least these many events of each kind for its comparison to count.
  localparam int LEAST_PASSES = 50;
  localparam int LEAST_EVENTS = 5;

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  // shared stimulus
  logic rst;
  logic adapt_enable;
  logic [11:0] step;
  logic tap_write;
  logic [5:0] tap_index;
  logic [1:0][BUTTERFLY_WIDTH-1:0] tap_write_data;
  logic sample_valid;
  logic [63:0] sample_data;
  logic [1:0] neighbor_valid;
  logic [1:0][15:0] neighbor_data;
  logic own_valid;
  logic [15:0] own_decision;
  logic [7:0] error;

  // one engine and its two memories
  typedef struct packed {
    logic [1:0] phase;
    logic [15:0] passes;
    logic sample_enable;
    logic sample_write;
    logic [7:0] sample_address;
    logic decision_enable;
    logic decision_write;
    logic [7:0] decision_address;
    logic [63:0] decision_write_data;
    logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] butterfly_taps;
    logic [TAPS-5:0][1:0][TAP_WIDTH-1:0] other_taps;
  } engine_t;

  engine_t reference;
  engine_t grade;
  logic [63:0] reference_sample_read;
  logic [63:0] reference_decision_read;
  logic [63:0] grade_sample_read;
  logic [63:0] grade_decision_read;

  mceq_lms_reference #(
    .CANCEL_TAPS(CANCEL_TAPS)
  ) u_reference (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .adapt_enable(adapt_enable),
    .step(step),
    .phase(reference.phase),
    .passes(reference.passes),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_write_data(tap_write_data),
    .sample_valid(sample_valid),
    .neighbor_valid(neighbor_valid),
    .neighbor_data(neighbor_data),
    .own_valid(own_valid),
    .own_decision(own_decision),
    .error(error),
    .sample_enable(reference.sample_enable),
    .sample_write(reference.sample_write),
    .sample_address(reference.sample_address),
    .sample_read_data(reference_sample_read),
    .decision_enable(reference.decision_enable),
    .decision_write(reference.decision_write),
    .decision_address(reference.decision_address),
    .decision_write_data(reference.decision_write_data),
    .decision_read_data(reference_decision_read),
    .butterfly_taps(reference.butterfly_taps),
    .other_taps(reference.other_taps)
  );

  mceq_sram u_reference_samples (
    .clk(clk),
    .enable(reference.sample_enable),
    .write_enable(reference.sample_write),
    .address(reference.sample_address),
    .write_data(sample_data),
    .read_data(reference_sample_read)
  );

  mceq_sram u_reference_decisions (
    .clk(clk),
    .enable(reference.decision_enable),
    .write_enable(reference.decision_write),
    .address(reference.decision_address),
    .write_data(reference.decision_write_data),
    .read_data(reference_decision_read)
  );

  mceq_lms #(
    .CANCEL_TAPS(CANCEL_TAPS)
  ) u_grade (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .adapt_enable(adapt_enable),
    .step(step),
    .phase(grade.phase),
    .passes(grade.passes),
    .tap_write(tap_write),
    .tap_index(tap_index),
    .tap_write_data(tap_write_data),
    .sample_valid(sample_valid),
    .neighbor_valid(neighbor_valid),
    .neighbor_data(neighbor_data),
    .own_valid(own_valid),
    .own_decision(own_decision),
    .error(error),
    .sample_enable(grade.sample_enable),
    .sample_write(grade.sample_write),
    .sample_address(grade.sample_address),
    .sample_read_data(grade_sample_read),
    .decision_enable(grade.decision_enable),
    .decision_write(grade.decision_write),
    .decision_address(grade.decision_address),
    .decision_write_data(grade.decision_write_data),
    .decision_read_data(grade_decision_read),
    .butterfly_taps(grade.butterfly_taps),
    .other_taps(grade.other_taps)
  );

  mceq_sram u_grade_samples (
    .clk(clk),
    .enable(grade.sample_enable),
    .write_enable(grade.sample_write),
    .address(grade.sample_address),
    .write_data(sample_data),
    .read_data(grade_sample_read)
  );

  mceq_sram u_grade_decisions (
    .clk(clk),
    .enable(grade.decision_enable),
    .write_enable(grade.decision_write),
    .address(grade.decision_address),
    .write_data(grade.decision_write_data),
    .read_data(grade_decision_read)
  );

  // The decision memory's read port is where the two engines differ by
  // design, so its enable and address are compared only on writes. Every
  // other output is compared in every cycle.
  function automatic engine_t compared(input engine_t engine);
    engine_t view;
    view = engine;
    view.decision_enable = engine.decision_enable && engine.decision_write;
    view.decision_address = engine.decision_write ? engine.decision_address : 8'd0;
    return view;
  endfunction

  // stimulus state
  int cycle;
  int enable_left;
  logic [9:0] valid_between;
  int reset_left;
  int gap_left;
  int mismatches;
  int first_mismatch;

  // events that the run must reach
  int pass_count;
  int resets_in [3];
  int drops_in [3];
  int write_meets_update;
  int write_before_update;
  int step_meets_update;
  logic [11:0] step_before;
  int boundary_events;
  int row_zero_used;
  int unknown_cycles;

  function automatic int chance(input int percent);
    return ($urandom_range(99) < percent) ? 1 : 0;
  endfunction

  // cycles next to row 0's write, the change to adapt and a pass's end
  function automatic logic at_boundary(input logic [1:0] state, input logic [8:0] count);
    if (state == 2'd1) begin
      return count inside {9'd9, 9'd10, 9'd11, 9'd264, 9'd265};
    end
    return state == 2'd2 && count inside {9'd0, 9'd1, 9'd2, 9'd254, 9'd255, 9'd256, 9'd257, 9'd258};
  endfunction

  task automatic drive();
    logic [1:0] state;
    logic boundary;
    state = u_reference.state;
    boundary = at_boundary(state, u_reference.count);

    // resets, a few cycles long, at random and more often outside a capture
    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(2999) == 0 || (state != 2'd1 && $urandom_range(999) == 0)
                 || (boundary && chance(3))) begin
      reset_left = $urandom_range(3);
      resets_in[state]++;
      boundary_events += int'(boundary);
    end
    rst = (reset_left > 0) || cycle < 4;

    // adapt_enable: mostly long enough for whole passes, sometimes cut short
    if (adapt_enable && (enable_left == 0 || (state == 2'd0 && $urandom_range(63) == 0) || (boundary && chance(3)))) begin
      adapt_enable = 1'b0;
      drops_in[state]++;
      boundary_events += int'(boundary);
      enable_left = chance(60) ? $urandom_range(3) : $urandom_range(300);
    end else if (enable_left > 0) begin
      enable_left--;
    end else begin
      adapt_enable = 1'b1;
      enable_left = chance(60) ? $urandom_range(3000, 600) : $urandom_range(600);
    end

    if ($urandom_range(499) == 0) begin
      for (int group = 0; group < 3; group++) begin
        step[4*group +: 4] = chance(80) ? 4'($urandom_range(6)) : 4'($urandom_range(15));
      end
    end

    tap_write = chance(5);
    tap_index = chance(95) ? 6'($urandom_range(TAPS - 1)) : 6'($urandom_range(63));
    tap_write_data = {12'($urandom), 12'($urandom)};

    // samples, with gaps that hold the engine waiting
    if (gap_left > 0) begin
      gap_left--;
    end else if ($urandom_range(199) == 0) begin
      gap_left = $urandom_range(80);
    end
    sample_valid = gap_left == 0 && chance(85);
    sample_data = {$urandom, $urandom};

    // A block reaches stage 12 ten cycles after stage 2, as in the carrier,
    // whose reset clears the valids between them. A valid row then never
    // meets a sample row that was not written.
    own_valid = !rst && valid_between[9];
    valid_between = rst ? '0 : {valid_between[8:0], sample_valid};
    own_decision = 16'($urandom);
    error = 8'($urandom);
    neighbor_valid = {1'(chance(80)), 1'(chance(80))};
    neighbor_data = {16'($urandom), 16'($urandom)};
  endtask

  function automatic void report(input string port, input logic [63:0] expected, input logic [63:0] received);
    if (received !== expected && mismatches <= PRINT_LIMIT) begin
      $display("mismatch at cycle %0d: %s reference %h grade %h", cycle, port, expected, received);
    end
  endfunction

  task automatic compare();
    engine_t expected;
    engine_t received;
    expected = compared(reference);
    received = compared(grade);
    if (received !== expected) begin
      mismatches++;
      if (mismatches == 1) begin
        first_mismatch = cycle;
      end
      report("phase", 64'(expected.phase), 64'(received.phase));
      report("passes", 64'(expected.passes), 64'(received.passes));
      report("sample port", 64'({expected.sample_enable, expected.sample_write, expected.sample_address}),
             64'({received.sample_enable, received.sample_write, received.sample_address}));
      report("decision write", 64'({expected.decision_enable, expected.decision_write, expected.decision_address}),
             64'({received.decision_enable, received.decision_write, received.decision_address}));
      report("decision_write_data", expected.decision_write_data, received.decision_write_data);
      for (int tap = 0; tap < 4; tap++) begin
        report($sformatf("butterfly_taps[%0d]", tap), 64'(expected.butterfly_taps[tap]), 64'(received.butterfly_taps[tap]));
      end
      for (int tap = 0; tap < TAPS - 4; tap++) begin
        report($sformatf("other_taps[%0d]", tap), 64'(expected.other_taps[tap]), 64'(received.other_taps[tap]));
      end
    end

    // X on both sides would compare equal, so the live outputs must be known
    if (cycle > 4 && $isunknown({reference.phase, reference.passes, reference.butterfly_taps, reference.other_taps})) begin
      unknown_cycles++;
    end
  endtask

  // events, counted on the reference
  always @(posedge clk) begin
    if (!rst) begin
      if (u_reference.adapting && u_reference.count == 9'd258) begin
        pass_count++;
      end
      if (u_reference.update && tap_write && tap_index == u_reference.pointer) begin
        write_meets_update++;
      end
      // a write to the tap whose accumulator the gradient stage reads, a
      // cycle before that tap's update
      if (u_reference.gradient_step && tap_write && tap_index == u_reference.gradient_tap) begin
        write_before_update++;
      end
      // an update in the first cycle of a new step
      if (u_reference.update && step != step_before) begin
        step_meets_update++;
      end
      // a first update of a pass, on a valid row 0
      if (u_reference.adapting && u_reference.count == 9'd2 && u_reference.own_present) begin
        row_zero_used++;
      end
    end
    step_before = step;
  end

  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end

    adapt_enable = 1'b0;
    step = 12'h234;
    step_before = step;
    enable_left = 10;
    valid_between = '0;
    reset_left = 0;
    gap_left = 0;
    mismatches = 0;
    first_mismatch = -1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #0.2;
      drive();
      #0.6;
      compare();
    end

    $display("cycles %0d, passes %0d, resets in wait/capture/adapt %0d/%0d/%0d, adapt_enable drops %0d/%0d/%0d",
             cycles, pass_count, resets_in[0], resets_in[1], resets_in[2], drops_in[0], drops_in[1], drops_in[2]);
    $display("resets or drops at a boundary %0d, tap writes meeting an update %0d or a cycle before it %0d, step changes meeting an update %0d, first updates on a valid row 0 %0d",
             boundary_events, write_meets_update, write_before_update, step_meets_update, row_zero_used);
    $display("cycles with unknown taps %0d", unknown_cycles);

    if (mismatches > 0) begin
      $display("BENCH FAIL at cycle %0d (%0d mismatching cycles)", first_mismatch, mismatches);
      $error("lockstep mismatch");
    end else if (unknown_cycles > 0) begin
      $display("BENCH FAIL: the reference's taps were unknown in %0d cycles", unknown_cycles);
      $error("unknown taps");
    end else if (pass_count < LEAST_PASSES
                 || resets_in[0] < LEAST_EVENTS || resets_in[1] < LEAST_EVENTS || resets_in[2] < LEAST_EVENTS
                 || drops_in[0] < LEAST_EVENTS || drops_in[1] < LEAST_EVENTS || drops_in[2] < LEAST_EVENTS
                 || boundary_events < LEAST_EVENTS || write_meets_update < LEAST_EVENTS
                 || write_before_update < LEAST_EVENTS || step_meets_update < LEAST_EVENTS
                 || row_zero_used < LEAST_EVENTS) begin
      $display("BENCH FAIL: too few events for the comparison to count");
      $error("too few events");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
