// Input stations, the port flops of the four carrier words
module mceq_in_station (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   open,
  input  logic [3:0]   smp_valid,
  input  logic [255:0] smp_data,
  output logic [3:0]   station_valid,
  output logic [255:0] station_data
);

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic        load;
    logic        data_clk;
    logic        valid_q;
    logic [63:0] data_q;

    assign load = smp_valid[c] && open[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= load;
      end
    end

    // data bank, loaded only with a valid block
    mceq_clock_gate u_data_gate (
      .clk    (clk),
      .en     (load),
      .test_en(scan_en),
      .gclk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= smp_data[64*c +: 64];
    end

    assign station_valid[c] = valid_q;
    assign station_data[64*c +: 64] = data_q;
  end

endmodule
