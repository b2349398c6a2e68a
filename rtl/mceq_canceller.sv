// Intercarrier canceller, stages 6 to 9.
// The neighbors' tentative decisions enter at stage 6 and are kept for two
// more blocks, so that own block n at stage 7 sees blocks n+1, n and n-1 of
// both neighbors. Stage 8 holds one sum of c*d per side and own symbol part,
// and stage 9 subtracts both sums from y. Absent decisions add nothing.
module mceq_canceller
  import mceq_carrier_pkg::*;
#(
  parameter int CANCEL_TAPS = 3,
  localparam int SIDE_WIDTH = side_width(CANCEL_TAPS),
  localparam int U_WIDTH = u_width(CANCEL_TAPS)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic own_valid,
  input  logic [3:0][1:0][Y_WIDTH-1:0] own_y,

  input  logic [1:0] neighbor_valid,
  input  logic [1:0][15:0] neighbor_data,

  input  logic [8*CANCEL_TAPS-1:0][1:0][TAP_WIDTH-1:0] taps,

  output logic [1:0] neighbor_valid_stage8,
  output logic [1:0][15:0] neighbor_data_stage8,

  output logic u_valid,
  output logic [3:0][1:0][U_WIDTH-1:0] u
);

  localparam int LOOK_BACK = (CANCEL_TAPS - 1) / 2;

  // own valids, stages 6 to 8
  logic valid_stage6;
  logic valid_stage7;
  logic valid_stage8;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_stage6 <= 1'b0;
      valid_stage7 <= 1'b0;
      valid_stage8 <= 1'b0;
      u_valid <= 1'b0;
    end else begin
      valid_stage6 <= own_valid;
      valid_stage7 <= valid_stage6;
      valid_stage8 <= valid_stage7;
      u_valid <= valid_stage8;
    end
  end

  // own y, stages 6 and 7
  logic [3:0][1:0][Y_WIDTH-1:0] y_stage6;
  logic [3:0][1:0][Y_WIDTH-1:0] y_stage7;
  logic y_stage6_clock;
  logic y_stage7_clock;

  mceq_clock_gate u_y_stage6_gate (
    .clk(clk),
    .en(own_valid),
    .test_en(scan_en),
    .gclk(y_stage6_clock)
  );

  always_ff @(posedge y_stage6_clock) begin
    y_stage6 <= own_y;
  end

  mceq_clock_gate u_y_stage7_gate (
    .clk(clk),
    .en(valid_stage6),
    .test_en(scan_en),
    .gclk(y_stage7_clock)
  );

  always_ff @(posedge y_stage7_clock) begin
    y_stage7 <= y_stage6;
  end

  // neighbor decisions [side][stage], side 0 low and 1 high; stage 6 is the port flop
  logic [1:0][2:0] window_valid;
  logic [1:0][2:0][15:0] window_data;

  for (genvar side = 0; side < 2; side++) begin : g_neighbor
    logic [2:0] data_clock;
    logic [2:0] data_enable;

    always_ff @(posedge clk) begin
      window_valid[side][0] <= neighbor_valid[side];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        window_valid[side][2:1] <= '0;
      end else begin
        window_valid[side][2:1] <= window_valid[side][1:0];
      end
    end

    assign data_enable = {window_valid[side][1:0], neighbor_valid[side]};

    for (genvar stage = 0; stage < 3; stage++) begin : g_stage
      logic [15:0] data;

      mceq_clock_gate u_gate (
        .clk(clk),
        .en(data_enable[stage]),
        .test_en(scan_en),
        .gclk(data_clock[stage])
      );

      if (stage == 0) begin : g_port
        always_ff @(posedge data_clock[stage]) begin
          data <= neighbor_data[side];
        end
      end else begin : g_delay
        always_ff @(posedge data_clock[stage]) begin
          data <= window_data[side][stage-1];
        end
      end

      assign window_data[side][stage] = data;
    end

    assign neighbor_valid_stage8[side] = window_valid[side][2];
    assign neighbor_data_stage8[side] = window_data[side][2];
  end

  // stage 8, sum of c*d for each own lane, side and part
  logic [8*CANCEL_TAPS-1:0][1:0][TAP_WIDTH+1:0] triples;
  logic [1:0][3:0][1:0][SIDE_WIDTH-1:0] side_sum_next;

  for (genvar tap = 0; tap < 8 * CANCEL_TAPS; tap++) begin : g_triple
    assign triples[tap][0] = triple(taps[tap][0]);
    assign triples[tap][1] = triple(taps[tap][1]);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar side = 0; side < 2; side++) begin : g_side
      localparam int POL = lane / 2;
      localparam int SYMBOL = lane % 2;

      logic signed [SIDE_WIDTH-1:0] total_re;
      logic signed [SIDE_WIDTH-1:0] total_im;

      always_comb begin
        term_t term;
        int offset;
        int tap;
        int block;
        int neighbor_lane;
        logic [7:0] carries_re;
        logic [7:0] carries_im;
        total_re = '0;
        total_im = '0;
        carries_re = '0;
        carries_im = '0;
        for (int q = 0; q < 2; q++) begin
          for (int k = 0; k < CANCEL_TAPS; k++) begin
            // neighbor symbol 2n + SYMBOL + k - LOOK_BACK, as block n-1..n+1 and lane
            offset = SYMBOL + k - LOOK_BACK + 2;
            block = 2 - offset / 2;
            neighbor_lane = 2 * q + offset % 2;
            tap = ((POL * 2 + side) * 2 + q) * CANCEL_TAPS + k;
            term = times_decision(taps[tap], triples[tap], window_data[side][block][4*neighbor_lane +: 4],
                                  1'b0, window_valid[side][block]);
            for (int n = 0; n < 2; n++) begin
              total_re = total_re + SIDE_WIDTH'(term.re[n].value);
              total_im = total_im + SIDE_WIDTH'(term.im[n].value);
              carries_re = carries_re + 8'(term.re[n].carry);
              carries_im = carries_im + 8'(term.im[n].carry);
            end
          end
        end
        total_re = total_re + SIDE_WIDTH'(carries_re);
        total_im = total_im + SIDE_WIDTH'(carries_im);
      end

      assign side_sum_next[side][lane][0] = total_re;
      assign side_sum_next[side][lane][1] = total_im;
    end
  end

  logic [1:0][3:0][1:0][SIDE_WIDTH-1:0] side_sums;
  logic [3:0][1:0][Y_WIDTH-1:0] y_stage8;
  logic sum_clock;

  mceq_clock_gate u_sum_gate (
    .clk(clk),
    .en(valid_stage7),
    .test_en(scan_en),
    .gclk(sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    side_sums <= side_sum_next;
    y_stage8 <= y_stage7;
  end

  // stage 9, u = y - low sum - high sum
  logic [3:0][1:0][U_WIDTH-1:0] u_next;
  logic u_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_subtract
    for (genvar part = 0; part < 2; part++) begin : g_part
      assign u_next[lane][part] = U_WIDTH'($signed(y_stage8[lane][part]))
                                - U_WIDTH'($signed(side_sums[0][lane][part]))
                                - U_WIDTH'($signed(side_sums[1][lane][part]));
    end
  end

  mceq_clock_gate u_u_gate (
    .clk(clk),
    .en(valid_stage8),
    .test_en(scan_en),
    .gclk(u_clock)
  );

  always_ff @(posedge u_clock) begin
    u <= u_next;
  end

endmodule
