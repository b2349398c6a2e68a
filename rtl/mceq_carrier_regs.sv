// Carrier configuration registers behind the cfg_* port
module mceq_carrier_regs
  import mceq_carrier_pkg::*;
#(
  parameter int CANCEL_TAPS = 3,
  localparam int TAPS = 12 + 8 * CANCEL_TAPS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_addr,
  // no register takes bits 31:28 or 15:12
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic adapt_enable,
  output logic [11:0] step,
  input  logic [1:0] phase,
  input  logic [15:0] passes,

  output logic tap_write,
  output logic [5:0] tap_index,
  output logic [1:0][BUTTERFLY_WIDTH-1:0] tap_write_data,
  input  logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] butterfly_taps,
  input  logic [TAPS-5:0][1:0][TAP_WIDTH-1:0] other_taps
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STEP = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] INFO = 8'h03;

  // request, registered at the port
  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [1:0][BUTTERFLY_WIDTH-1:0] request_data;
  logic request_clock;

  // no reset, as at the other input ports of the partition
  always_ff @(posedge clk) begin
    request <= cfg_req;
  end

  mceq_clock_gate u_request_gate (
    .clk(clk),
    .en(cfg_req),
    .test_en(scan_en),
    .gclk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data[0] <= cfg_wdata[BUTTERFLY_WIDTH-1:0];
    request_data[1] <= cfg_wdata[16 +: BUTTERFLY_WIDTH];
  end

  // decode
  logic is_tap;

  assign is_tap = (request_address[7:6] == 2'b01) && (request_address[5:0] < 6'(TAPS));
  assign tap_index = request_address[5:0];
  assign tap_write = request && request_write && is_tap;
  assign tap_write_data = request_data;

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      adapt_enable <= 1'b0;
      step <= '0;
    end else if (request && request_write) begin
      if (request_address == CTRL) begin
        adapt_enable <= request_data[0][0];
      end
      if (request_address == STEP) begin
        step <= request_data[0][11:0];
      end
    end
  end

  // read data
  logic [31:0] tap_value;
  logic [31:0] read_value;

  always_comb begin
    tap_value = '0;
    for (int tap = 0; tap < 4; tap++) begin
      if (tap_index == 6'(tap)) begin
        tap_value[15:0] = 16'($signed(butterfly_taps[tap][0]));
        tap_value[31:16] = 16'($signed(butterfly_taps[tap][1]));
      end
    end
    for (int tap = 4; tap < TAPS; tap++) begin
      if (tap_index == 6'(tap)) begin
        tap_value[15:0] = 16'($signed(other_taps[tap-4][0]));
        tap_value[31:16] = 16'($signed(other_taps[tap-4][1]));
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (is_tap) begin
      read_value = tap_value;
    end else begin
      case (request_address)
        CTRL: read_value = {31'd0, adapt_enable};
        STEP: read_value = {20'd0, step};
        STATUS: read_value = {passes, 14'd0, phase};
        INFO: read_value = {16'd0, 8'(TAPS), 8'(CANCEL_TAPS)};
        default: read_value = '0;
      endcase
    end
  end

  // acknowledge and read data, the port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= (!rst && request && !request_write) ? read_value : '0;
  end

endmodule
