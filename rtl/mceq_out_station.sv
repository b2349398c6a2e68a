// Output stations, the port flops of the four soft-symbol words
module mceq_out_station (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   open,
  input  logic [3:0]   carrier_valid,
  input  logic [255:0] carrier_data,
  output logic [3:0]   station_valid,
  output logic [255:0] station_data
);

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic        load;
    logic        data_clk;
    logic        valid_q;
    logic        was_open_q;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        was_open_q <= 1'b0;
      end else begin
        valid_q <= carrier_valid[c] && open[c];
        was_open_q <= open[c];
      end
    end

    // The bank is cleared once, in the first closed cycle, and then left
    // unclocked, so that a carrier that is off costs no clock power here.
    assign load = rst || (open[c] ? carrier_valid[c] : was_open_q);

    mceq_clock_gate u_data_gate (
      .clk    (clk),
      .en     (load),
      .test_en(scan_en),
      .gclk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (rst || !open[c]) begin
        data_q <= '0;
      end else begin
        data_q <= carrier_data[64*c +: 64];
      end
    end

    assign station_valid[c] = valid_q;
    assign station_data[64*c +: 64] = data_q;
  end

endmodule
