// Top registers, served by the bridge's core half. Outline W's copy: a base
// layer of its own, base revision 4 (exact butterfly products from the first
// base layer on), metal revision 0.
module mceq_top_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         access,
  input  logic         write,
  input  logic [11:0]  address,
  /* verilator lint_off UNUSEDSIGNAL */
  // no register is wider than five bits
  input  logic [31:0]  wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  rdata,
  output logic         error,
  output logic [3:0]   carrier_en,
  output logic [1:0]   link_en,
  output logic [4:0]   mon_window,
  input  logic [7:0]   carrier_state,
  input  logic [127:0] mon_power
);

  localparam logic [31:0] ID_VALUE = 32'h4d43_4551;

  // base layers, then metal
  localparam logic [7:0] BASE_REVISION = 8'd4;
  localparam logic [7:0] METAL_REVISION = 8'd0;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CARRIER_EN = 12'h001;
  localparam logic [11:0] ADDRESS_CARRIER_STATE = 12'h002;
  localparam logic [11:0] ADDRESS_LINK_EN = 12'h003;
  localparam logic [11:0] ADDRESS_MON_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_REVISION = 12'h005;
  localparam logic [11:0] ADDRESS_MON_POWER = 12'h010;

  logic [3:0] carrier_en_q;
  logic [1:0] link_en_q;
  logic [4:0] mon_window_q;
  logic       writable;
  logic       readable;
  logic [7:0] base_revision;
  logic [7:0] metal_revision;

  // revision, one tie pair a bit
  for (genvar i = 0; i < 8; i++) begin : g_base_revision
    mceq_revision_bit #(
      .VALUE(BASE_REVISION[i])
    ) u_bit (
      .value(base_revision[i])
    );
  end

  for (genvar i = 0; i < 8; i++) begin : g_metal_revision
    mceq_revision_bit #(
      .VALUE(METAL_REVISION[i])
    ) u_bit (
      .value(metal_revision[i])
    );
  end

  // read and decode
  always_comb begin
    rdata = '0;
    writable = 1'b0;
    readable = 1'b1;
    case (address)
      ADDRESS_ID: begin
        rdata = ID_VALUE;
      end
      ADDRESS_CARRIER_EN: begin
        rdata[3:0] = carrier_en_q;
        writable = 1'b1;
      end
      ADDRESS_CARRIER_STATE: begin
        rdata[7:0] = carrier_state;
      end
      ADDRESS_LINK_EN: begin
        rdata[1:0] = link_en_q;
        writable = 1'b1;
      end
      ADDRESS_MON_CTRL: begin
        rdata[4:0] = mon_window_q;
        writable = 1'b1;
      end
      ADDRESS_REVISION: begin
        rdata[15:8] = base_revision;
        rdata[7:0] = metal_revision;
      end
      ADDRESS_MON_POWER,
      ADDRESS_MON_POWER + 12'd1,
      ADDRESS_MON_POWER + 12'd2,
      ADDRESS_MON_POWER + 12'd3: begin
        rdata = mon_power[32*address[1:0] +: 32];
      end
      default: begin
        readable = 1'b0;
      end
    endcase
  end

  assign error = write ? !writable : !readable;

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      carrier_en_q <= '0;
      link_en_q <= '0;
      mon_window_q <= 5'd10;
    end else if (access && write && writable) begin
      case (address)
        ADDRESS_CARRIER_EN: carrier_en_q <= wdata[3:0];
        ADDRESS_LINK_EN: link_en_q <= wdata[1:0];
        ADDRESS_MON_CTRL: mon_window_q <= wdata[4:0];
        default: begin
        end
      endcase
    end
  end

  assign carrier_en = carrier_en_q;
  assign link_en = link_en_q;
  assign mon_window = mon_window_q;

endmodule
