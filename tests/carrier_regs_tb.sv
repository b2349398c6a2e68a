// Directed test of the partition's configuration port around resets
`timescale 1ns/1ps

module carrier_regs_tb;

  localparam int K = 2;
  localparam int TAPS = 12 + 8 * K;
  localparam int RESET_CYCLES = 31;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STEP = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] INFO = 8'h03;
  localparam logic [7:0] TAP = 8'h40;
  localparam logic [7:0] UNMAPPED = 8'h20;
  localparam logic [31:0] IDENTITY = 32'h0000_0400;
  localparam int LEAST_READS = 20;
  localparam int LEAST_RESET_CYCLES = 50;

  // core clock, edges at whole periods plus half
  logic clk = 1'b0;
  always #0.5 clk = !clk;

  logic rst = 1'b1;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic soft_valid;
  logic [63:0] soft_data;
  logic dec_valid;
  logic [15:0] dec_data;
  logic [3:0] scan_out;

  mceq_carrier #(
    .CANCEL_TAPS(K)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .smp_valid (1'b0),
    .smp_data  (64'd0),
    .soft_valid(soft_valid),
    .soft_data (soft_data),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .nlo_valid (1'b0),
    .nlo_data  (16'd0),
    .nhi_valid (1'b0),
    .nhi_data  (16'd0),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int reset_cycles = 0;
  string phase = "first reset";

  // what the port was given in the last two cycles, newest first
  logic [1:0] request_q = '0;
  logic [1:0] read_q = '0;
  logic [1:0] reset_q = '0;
  logic [1:0][31:0] expected_q;
  logic [1:0][7:0] address_q;
  logic [31:0] expected = '0;
  int armed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    request_q <= {request_q[0], cfg_req};
    read_q <= {read_q[0], cfg_req && !cfg_write};
    reset_q <= {reset_q[0], rst};
    expected_q <= {expected_q[0], expected};
    address_q <= {address_q[0], cfg_addr};
    if (armed < 2 && (armed > 0 || rst)) begin
      armed <= armed + 1;
    end
  end

  // An acknowledge answers exactly a request made two cycles before while rst
  // was low. Read data is 0 outside the acknowledge of a read, which must
  // carry the register's value.
  always @(posedge clk) begin
    #0.8;
    if (armed == 2) begin
      if (reset_q[1]) begin
        reset_cycles++;
      end
      if (cfg_ack !== (request_q[1] && !reset_q[1])) begin
        errors++;
        $error("cfg_ack %b in cycle %0d, with cfg_req %b and rst %b two cycles before, in '%s'", cfg_ack, cycle,
               request_q[1], reset_q[1], phase);
      end
      if (request_q[1] && !reset_q[1] && read_q[1]) begin
        reads++;
        if (cfg_rdata !== expected_q[1]) begin
          errors++;
          $error("read of address %h gave %h in cycle %0d, expected %h, in '%s'", address_q[1], cfg_rdata, cycle,
                 expected_q[1], phase);
        end
      end else if (cfg_rdata !== '0) begin
        errors++;
        $error("cfg_rdata %h in cycle %0d %s, in '%s'", cfg_rdata, cycle,
               request_q[1] && !reset_q[1] ? "with the acknowledge of a write"
                                           : reset_q[1] ? "in a reset" : "without an acknowledge",
               phase);
      end
    end
  end

  // to the drive point of the next cycle
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.2;
  endtask

  // one request, then a cycle without one before the next
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : 32'hDEAD_BEEF;
    expected = write ? '0 : data;
    step();
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    expected = '0;
    step(2);
  endtask

  task automatic read(input logic [7:0] address, input logic [31:0] data);
    access(1'b0, address, data);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    access(1'b1, address, data);
  endtask

  // rst for the cycles that RESET holds it, then the first access after it
  task automatic partition_reset(input string name);
    phase = name;
    rst = 1'b1;
    step(RESET_CYCLES);
    rst = 1'b0;
  endtask

  initial begin
    #0.2;

    // from an unknown state
    partition_reset("first reset");
    phase = "reset values";
    read(CTRL, 32'd0);
    read(STEP, 32'd0);
    read(STATUS, 32'd0);
    read(INFO, {16'd0, 8'(TAPS), 8'(K)});
    read(TAP + 8'd0, IDENTITY);
    read(TAP + 8'd1, 32'd0);
    read(TAP + 8'd3, IDENTITY);
    read(TAP + 8'(TAPS - 1), 32'd0);
    read(UNMAPPED, 32'd0);

    // the port idles after a read of a value that is not 0
    phase = "idle after a read";
    read(INFO, {16'd0, 8'(TAPS), 8'(K)});
    step(8);

    // writes to registers that already hold a value, each read back
    phase = "writes";
    write(STEP, 32'h0000_0ABC);
    read(STEP, 32'h0000_0ABC);
    write(STEP, 32'hFFFF_F123);
    read(STEP, 32'h0000_0123);
    write(TAP + 8'd0, 32'h0000_0200);
    read(TAP + 8'd0, 32'h0000_0200);
    write(TAP + 8'd4, 32'hFE00_01FF);
    read(TAP + 8'd4, 32'hFE00_01FF);
    write(UNMAPPED, 32'h1234_5678);
    read(UNMAPPED, 32'd0);
    write(CTRL, 32'd1);
    read(CTRL, 32'd1);
    read(STATUS, 32'd1);
    write(CTRL, 32'd1);
    step(8);

    // a request in the last cycle before a reset is still answered
    phase = "reset after a request";
    read(CTRL, 32'd1);
    cfg_req = 1'b1;
    cfg_addr = STEP;
    expected = 32'h0000_0123;
    step();
    cfg_req = 1'b0;
    expected = '0;
    partition_reset("reset in use");

    // every register back to its reset value, read from the first cycle
    phase = "after the reset";
    read(CTRL, 32'd0);
    read(STEP, 32'd0);
    read(STATUS, 32'd0);
    read(TAP + 8'd0, IDENTITY);
    read(TAP + 8'd4, 32'd0);
    write(STEP, 32'h0000_0555);
    write(STEP, 32'h0000_0AAA);
    read(STEP, 32'h0000_0AAA);
    step(8);

    $display("cycles %0d, reads checked %0d, reset cycles checked %0d", cycle, reads, reset_cycles);
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else if (reads < LEAST_READS || reset_cycles < LEAST_RESET_CYCLES) begin
      $display("BENCH FAIL: too few reads or reset cycles for the test to count");
      $error("test not exercised");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2us;
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
