// The 1.0 GHz grade's top registers with outline W's REVISION value
module outline_w_regs_reference (
  input  logic         clk,
  input  logic         rst,
  input  logic         access,
  input  logic         write,
  input  logic [11:0]  address,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata,
  output logic         error,
  output logic [3:0]   carrier_en,
  output logic [1:0]   link_en,
  output logic [4:0]   mon_window,
  input  logic [7:0]   carrier_state,
  input  logic [127:0] mon_power
);

  localparam logic [11:0] ADDRESS_REVISION = 12'h005;

  logic [31:0] grade_rdata;

  mceq_top_regs u_regs (
    .clk(clk),
    .rst(rst),
    .access(access),
    .write(write),
    .address(address),
    .wdata(wdata),
    .rdata(grade_rdata),
    .error(error),
    .carrier_en(carrier_en),
    .link_en(link_en),
    .mon_window(mon_window),
    .carrier_state(carrier_state),
    .mon_power(mon_power)
  );

  // Only the read data at REVISION is replaced. Its error status, a write
  // to it and every other address stay the 1.0 GHz grade's.
  assign rdata = (address == ADDRESS_REVISION) ? {16'h0000, outline_w_revision::VALUE} : grade_rdata;

endmodule
