// Directed test of the carrier controller and root clock gates through core resets
`timescale 1ns/1ps

module carrier_ctrl_reset_tb;

  localparam logic [1:0] OFF = 2'd0;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;
  localparam int RESET_CYCLES = 100;
  localparam int FIRST_EDGE = 4;
  localparam int LAST_EDGE = 21;
  localparam int CLOSED_EDGES = 8;
  localparam int RESETS = 4;

  // core clock, rising at every period plus half
  logic core_clk = 1'b0;
  always #0.5 core_clk = !core_clk;

  // core reset, synchronized as the top does
  logic core_rst_n = 1'b1;
  logic core_arst_n;
  logic core_rst;

  mceq_reset_sync #(
    .HOLD_CYCLES(16)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(1'b0),
    .arst_n   (core_arst_n),
    .rst      (core_rst)
  );

  // CARRIER_EN, a core register that the core reset clears
  logic [3:0] carrier_en;
  logic [3:0] carrier_en_write = '0;
  logic carrier_en_load = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      carrier_en <= '0;
    end else if (carrier_en_load) begin
      carrier_en <= carrier_en_write;
    end
  end

  // controller and root gates
  logic [7:0] carrier_state;
  logic [3:0] clock_on;
  logic [3:0] input_open;
  logic [3:0] output_open;
  logic [3:0] partition_rst;
  logic [3:0] carrier_clk;

  mceq_carrier_ctrl dut (
    .clk          (core_clk),
    .rst          (core_rst),
    .carrier_en   (carrier_en),
    .carrier_state(carrier_state),
    .clock_on     (clock_on),
    .input_open   (input_open),
    .output_open  (output_open),
    .partition_rst(partition_rst)
  );

  for (genvar c = 0; c < 4; c++) begin : g_gate
    mceq_clock_gate u_gate (
      .clk    (core_clk),
      .en     (clock_on[c]),
      .test_en(1'b0),
      .gclk   (carrier_clk[c])
    );
  end

  int cycle = 0;
  int errors = 0;
  int resets_checked = 0;
  int pulses_checked = 0;
  string phase = "first reset";

  // core edges since core_rst_n fell and since it rose, 0 outside a reset
  int fall_edges = 0;
  int rise_edges = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n === 1'b0) begin
      fall_edges <= fall_edges + 1;
      rise_edges <= 0;
    end else if (fall_edges > 0) begin
      rise_edges <= rise_edges + 1;
      if (rise_edges == LAST_EDGE + CLOSED_EDGES) begin
        fall_edges <= 0;
        rise_edges <= 0;
      end
    end
  end

  // The core logic takes its reset at the fourth core edge after core_rst_n
  // falls and holds it through the cycle that begins at the 21st edge after it
  // rises. In that time every carrier is OFF with its partition reset and its
  // root gate open, so each carrier clock pulses with every core edge from the
  // fifth after the fall to the 22nd after the rise. An OFF carrier's gate
  // closes in the cycle after, so its clock is still from the 23rd edge.
  logic in_reset;
  logic pulse_expected;
  logic closed_expected;

  always @(posedge core_clk) begin
    #0.25;
    in_reset = fall_edges >= FIRST_EDGE && (core_rst_n === 1'b0 || rise_edges <= LAST_EDGE);
    pulse_expected = fall_edges > FIRST_EDGE && (core_rst_n === 1'b0 || rise_edges <= LAST_EDGE + 1);
    closed_expected = core_rst_n === 1'b1 && rise_edges > LAST_EDGE + 1;
    for (int c = 0; c < 4; c++) begin
      if (pulse_expected && carrier_clk[c] !== 1'b1) begin
        errors++;
        $error("carrier %0d clock missing at core edge %0d after core_rst_n %s, in '%s'", c,
               core_rst_n === 1'b0 ? fall_edges : rise_edges, core_rst_n === 1'b0 ? "fell" : "rose", phase);
      end
      if (closed_expected && carrier_en[c] === 1'b0 && carrier_state[2*c +: 2] === OFF && carrier_clk[c] !== 1'b0) begin
        errors++;
        $error("carrier %0d clock %b at core edge %0d after core_rst_n rose, with the carrier OFF, in '%s'", c,
               carrier_clk[c], rise_edges, phase);
      end
      if (in_reset && (carrier_state[2*c +: 2] !== OFF || partition_rst[c] !== 1'b1)) begin
        errors++;
        $error("carrier %0d in state %0d with partition reset %b after core edge %0d since core_rst_n %s, in '%s'", c,
               carrier_state[2*c +: 2], partition_rst[c], core_rst_n === 1'b0 ? fall_edges : rise_edges,
               core_rst_n === 1'b0 ? "fell" : "rose", phase);
      end
    end
    if (pulse_expected) begin
      pulses_checked++;
    end
  end

  // to the drive point of the next cycle
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #0.2;
  endtask

  // a write to CARRIER_EN that takes effect at the end of this cycle
  task automatic enable(input logic [3:0] value);
    carrier_en_write = value;
    carrier_en_load = 1'b1;
    step();
    carrier_en_load = 1'b0;
  endtask

  // core_rst_n low for its least length, then the window after it
  task automatic core_reset(input string name);
    phase = name;
    core_rst_n = 1'b0;
    step(RESET_CYCLES);
    core_rst_n = 1'b1;
    step(LAST_EDGE + CLOSED_EDGES + 2);
    resets_checked++;
  endtask

  task automatic expect_state(input int c, input logic [1:0] state);
    if (carrier_state[2*c +: 2] !== state) begin
      errors++;
      $error("carrier %0d in state %0d in cycle %0d, expected %0d, before '%s'", c, carrier_state[2*c +: 2], cycle,
             state, phase);
    end
  endtask

  initial begin
    #0.2;

    // from an unknown state, every carrier OFF
    core_reset("first reset, carriers OFF");

    // carriers 1 and 3 in RUN
    enable(4'b1010);
    step(40);
    expect_state(1, RUN);
    expect_state(3, RUN);
    core_reset("reset with carriers 1 and 3 in RUN");

    // carrier 3 in RESET
    enable(4'b1000);
    step(10);
    core_reset("reset with carrier 3 in RESET");

    // carrier 3 in DRAIN, carrier 0 in RUN
    enable(4'b1001);
    step(40);
    enable(4'b0001);
    step(5);
    expect_state(0, RUN);
    expect_state(3, DRAIN);
    core_reset("reset with carrier 3 in DRAIN");

    $display("cycles %0d, resets checked %0d of %0d, core edges checked for carrier clocks %0d", cycle,
             resets_checked, RESETS, pulses_checked);
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else if (resets_checked != RESETS || pulses_checked < RESETS * (RESET_CYCLES - FIRST_EDGE)) begin
      $display("BENCH FAIL: too few resets or core edges for the test to count");
      $error("test not exercised");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #5us;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
