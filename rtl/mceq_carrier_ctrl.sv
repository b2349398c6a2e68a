// Carrier controller
//
// Each carrier steps through OFF, RESET, RUN and DRAIN as its CARRIER_EN bit
// asks. RESET opens the root clock gate and holds the partition's reset for 32
// cycles, releasing it one cycle before RUN so that the partition's own port
// flop has passed the release by the first RUN cycle. DRAIN closes the input
// station and keeps the outputs open for 24 cycles before the clock stops.
module mceq_carrier_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] carrier_en,
  output logic [7:0] carrier_state,
  output logic [3:0] clock_on,
  output logic [3:0] input_open,
  output logic [3:0] output_open,
  output logic [3:0] partition_rst
);

  localparam logic [1:0] OFF = 2'd0;
  localparam logic [1:0] RESET = 2'd1;
  localparam logic [1:0] RUN = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  localparam logic [4:0] RESET_LAST = 5'd31;
  localparam logic [4:0] DRAIN_LAST = 5'd23;

  for (genvar c = 0; c < 4; c++) begin : g_carrier
    logic [1:0] state_q;
    logic [1:0] state_next;
    logic [4:0] count_q;
    logic [4:0] count_next;
    logic       clock_on_q;
    logic       input_open_q;
    logic       output_open_q;
    logic       partition_rst_q;

    // next state
    always_comb begin
      state_next = state_q;
      count_next = count_q + 5'd1;
      case (state_q)
        OFF: begin
          count_next = '0;
          if (carrier_en[c]) begin
            state_next = RESET;
          end
        end
        RESET: begin
          if (count_q == RESET_LAST) begin
            state_next = RUN;
          end
        end
        RUN: begin
          count_next = '0;
          if (!carrier_en[c]) begin
            state_next = DRAIN;
          end
        end
        default: begin
          if (count_q == DRAIN_LAST) begin
            state_next = OFF;
          end
        end
      endcase
    end

    // The clock runs through a core reset, so that the partition takes its
    // reset too, and stops in the first cycle after it.
    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= OFF;
        count_q <= '0;
        clock_on_q <= 1'b1;
        input_open_q <= 1'b0;
        output_open_q <= 1'b0;
        partition_rst_q <= 1'b1;
      end else begin
        state_q <= state_next;
        count_q <= count_next;
        clock_on_q <= state_next != OFF;
        input_open_q <= state_next == RUN;
        output_open_q <= state_next == RUN || state_next == DRAIN;
        partition_rst_q <= state_next == OFF || (state_next == RESET && count_next != RESET_LAST);
      end
    end

    assign carrier_state[2*c +: 2] = state_q;
    assign clock_on[c] = clock_on_q;
    assign input_open[c] = input_open_q;
    assign output_open[c] = output_open_q;
    assign partition_rst[c] = partition_rst_q;
  end

endmodule
