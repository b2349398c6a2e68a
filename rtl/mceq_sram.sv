// Single-port 256x64 memory, read data the cycle after an enabled read
module mceq_sram (
  input  logic clk,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
