// Behavioural model of the kit's 256x64 single-port memory
`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] rows [256];

  // A write replaces the row, and a read in the same cycle returns the old row.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        rows[addr_in] <= wd_in;
      rd_out <= rows[addr_in];
    end
  end

endmodule
