// Directed test of the configuration bridge: a ring reset drops a pending error
`timescale 1ns/1ps

module bridge_ring_reset_tb;

  localparam logic [1:0] STATUS_OK = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [31:0] ID_VALUE = 32'h4D434551;
  localparam int RESET_RING_CYCLES = 12;
  localparam int LEAST_QUIET_CYCLES = 20;

  // clocks, with ring edges a quarter core period after a core edge
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.5 core_clk = !core_clk;
  initial begin
    #0.25;
    forever #5 ring_clk = !ring_clk;
  end

  // resets, synchronized as the top does
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_arst_n;
  logic core_rst;
  logic ring_arst_n;
  logic ring_rst;

  mceq_reset_sync #(
    .HOLD_CYCLES(16)
  ) u_core_reset (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .test_mode(1'b0),
    .arst_n   (core_arst_n),
    .rst      (core_rst)
  );

  mceq_reset_sync #(
    .HOLD_CYCLES(0)
  ) u_ring_reset (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .test_mode(1'b0),
    .arst_n   (ring_arst_n),
    .rst      (ring_rst)
  );

  // ring side, driven as the ring node does
  logic request = 1'b0;
  logic request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic complete;
  logic [1:0] complete_status;
  logic [31:0] complete_data;

  // core side: ID is the only top register, and every carrier is OFF
  logic top_access;
  logic top_write;
  logic [11:0] top_address;
  logic [31:0] top_wdata;
  logic [31:0] top_rdata;
  logic top_error;
  logic [3:0] cfg_req;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;

  assign top_rdata = top_address == 12'h000 ? ID_VALUE : '0;
  assign top_error = top_write || top_address != 12'h000;

  mceq_cfg_bridge dut (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_arst_n    (ring_arst_n),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .core_arst_n    (core_arst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .complete       (complete),
    .complete_status(complete_status),
    .complete_data  (complete_data),
    .top_access     (top_access),
    .top_write      (top_write),
    .top_address    (top_address),
    .top_wdata      (top_wdata),
    .top_rdata      (top_rdata),
    .top_error      (top_error),
    .carrier_state  (8'd0),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (4'd0),
    .cfg_rdata      (128'd0)
  );

  int ring_cycle = 0;
  int errors = 0;
  int answered = 0;
  int quiet_cycles = 0;
  string phase = "start";

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // A ring reset drops every request of the bridge's ring half, and a request
  // made in a reset cycle with it. From the cycle after the first reset cycle
  // until a request is made out of reset, nothing may complete.
  logic quiet = 1'b0;

  always @(posedge ring_clk) begin
    #9.0;
    if (quiet) begin
      quiet_cycles++;
      if (complete !== 1'b0) begin
        errors++;
        $error("completion in ring cycle %0d %s a ring reset, status %0d, in '%s'", ring_cycle,
               ring_rst ? "during" : "after", complete_status, phase);
      end
    end
    quiet = (quiet || ring_rst) && !(request && !ring_rst);
  end

  // to the drive point of the next ring cycle
  task automatic ring_step();
    @(posedge ring_clk);
    #0.5;
  endtask

  // one request, then its answer within the cycles given
  task automatic access(input string name, input logic write, input logic [15:0] address,
                        input logic [1:0] status, input logic [31:0] data, input int limit);
    int waited;
    phase = name;
    request = 1'b1;
    request_write = write;
    request_address = address;
    request_data = 32'hA5A5_0F0F;
    ring_step();
    request = 1'b0;
    for (waited = 1; waited <= limit; waited++) begin
      #8.5;
      if (complete === 1'b1) begin
        break;
      end
      ring_step();
    end
    if (waited > limit) begin
      errors++;
      $error("%s: no completion within %0d ring cycles", name, limit);
    end else if (complete_status !== status || complete_data !== data) begin
      errors++;
      $error("%s: completed in ring cycle %0d with status %0d and data %h, expected %0d and %h", name, ring_cycle,
             complete_status, complete_data, status, data);
    end else begin
      answered++;
      ring_step();
    end
  endtask

  initial begin
    // both resets from the start
    repeat (RESET_RING_CYCLES) ring_step();
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) ring_step();

    // normal service
    access("read of ID", 1'b0, 16'h0000, STATUS_OK, ID_VALUE, 4);
    access("write of ID", 1'b1, 16'h0000, STATUS_ERROR, 32'd0, 4);
    access("read of a carrier that is OFF", 1'b0, 16'h1002, STATUS_ERROR, 32'd0, 4);

    // the core down: an error is pending for the cycle after the request
    core_rst_n = 1'b0;
    repeat (3) ring_step();
    access("read while the core is down", 1'b0, 16'h0000, STATUS_ERROR, 32'd0, 1);

    // a ring reset whose first cycle meets a request while the core is down
    phase = "request in the first cycle of a ring reset";
    ring_rst_n = 1'b0;
    do ring_step(); while (!ring_rst);
    request = 1'b1;
    ring_step();
    request = 1'b0;
    repeat (RESET_RING_CYCLES) ring_step();
    ring_rst_n = 1'b1;
    do ring_step(); while (ring_rst);
    repeat (4) ring_step();

    // a request in every cycle of a ring reset, the last one included
    phase = "request in every cycle of a ring reset";
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) begin
      request = ring_rst;
      ring_step();
    end
    ring_rst_n = 1'b1;
    do begin
      request = ring_rst;
      ring_step();
    end while (request);
    request = 1'b0;
    repeat (4) ring_step();

    // service after the ring resets, the core down and then up
    access("read while the core is down, after the ring resets", 1'b0, 16'h0000, STATUS_ERROR, 32'd0, 1);
    core_rst_n = 1'b1;
    repeat (6) ring_step();
    access("read of ID after both resets", 1'b0, 16'h0000, STATUS_OK, ID_VALUE, 4);

    $display("ring cycles %0d, answers as expected %0d of 6, ring cycles checked for no completion %0d",
             ring_cycle, answered, quiet_cycles);
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else if (answered != 6 || quiet_cycles < LEAST_QUIET_CYCLES) begin
      $display("BENCH FAIL: too few answers or checked cycles for the test to count");
      $error("test not exercised");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("BENCH FAIL: watchdog at ring cycle %0d", ring_cycle);
    $error("watchdog");
    $finish;
  end

endmodule
