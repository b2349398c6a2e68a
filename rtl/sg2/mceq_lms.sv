// Block-LMS engine and the tap accumulators of speed grade 2.
// A capture writes 256 consecutive cycles into the two memories, the input
// word at stage 2 and the decision row at stage 12. The adapt pass then takes
// row j+1 while it keeps rows j, j-1 and j-2, forms the sign-error gradient of
// one tap from row j, and adds it to that tap a cycle later, one tap a cycle
// in round robin. Each decision row is read a cycle earlier than in the
// 1.0 GHz unit and registered beside the memory, and the update enables and
// the regressor selects are decoded a cycle ahead into one-hot registers, so
// that neither the pointer nor the tap table lies in the gradient or update
// logic, while every update keeps its cycle and value.
module mceq_lms
  import mceq_carrier_pkg::*;
#(
  parameter int CANCEL_TAPS = 3,
  localparam int TAPS = 12 + 8 * CANCEL_TAPS
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic adapt_enable,
  input  logic [11:0] step,
  output logic [1:0] phase,
  output logic [15:0] passes,

  input  logic tap_write,
  input  logic [5:0] tap_index,
  input  logic [1:0][BUTTERFLY_WIDTH-1:0] tap_write_data,

  // stage 2
  input  logic sample_valid,

  // stage 8
  input  logic [1:0] neighbor_valid,
  input  logic [1:0][15:0] neighbor_data,

  // stage 12
  input  logic own_valid,
  input  logic [15:0] own_decision,
  input  logic [7:0] error,

  output logic sample_enable,
  output logic sample_write,
  output logic [7:0] sample_address,
  input  logic [63:0] sample_read_data,

  output logic decision_enable,
  output logic decision_write,
  output logic [7:0] decision_address,
  output logic [63:0] decision_write_data,
  // bits 63:59 of a row are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] decision_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0][1:0][BUTTERFLY_WIDTH-1:0] butterfly_taps,
  output logic [TAPS-5:0][1:0][TAP_WIDTH-1:0] other_taps
);

  localparam int BUTTERFLY_ACCUMULATOR = BUTTERFLY_WIDTH + GUARD_WIDTH;
  localparam int TAP_ACCUMULATOR = TAP_WIDTH + GUARD_WIDTH;
  localparam int GRADIENT_WIDTH = 11;
  localparam int UPDATE_WIDTH = 26;

  // row fields of the decision memory
  localparam int OWN_VALID = 56;
  localparam int ERROR = 48;

  // engine states; the engine is idle whenever adapt_enable is 0
  typedef enum logic [1:0] {
    WAIT = 2'd0,
    CAPTURE = 2'd1,
    ADAPT = 2'd2
  } state_t;

  state_t state;
  logic [8:0] count;
  logic capturing;
  logic adapting;
  logic update;

  assign capturing = adapt_enable && (state == WAIT || state == CAPTURE);
  assign adapting = adapt_enable && state == ADAPT;
  assign update = adapting && count >= 9'd3 && count <= 9'd258;

  always_ff @(posedge clk) begin
    if (rst || !adapt_enable) begin
      state <= WAIT;
      count <= '0;
    end else begin
      case (state)
        WAIT: begin
          if (sample_valid) begin
            state <= CAPTURE;
            count <= 9'd1;
          end
        end
        CAPTURE: begin
          if (count == 9'd265) begin
            state <= ADAPT;
            count <= '0;
          end else begin
            count <= count + 9'd1;
          end
        end
        default: begin
          if (count == 9'd258) begin
            state <= WAIT;
            count <= '0;
          end else begin
            count <= count + 9'd1;
          end
        end
      endcase
    end
  end

  assign phase = !adapt_enable ? 2'd0 : (state == ADAPT) ? 2'd2 : 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      passes <= '0;
    end else if (adapting && count == 9'd258) begin
      passes <= passes + 16'd1;
    end
  end

  // neighbor decisions, stages 9 to 12 [side][stage - 9]
  logic [1:0][3:0] neighbor_valid_late;
  logic [1:0][3:0][15:0] neighbor_data_late;

  for (genvar side = 0; side < 2; side++) begin : g_neighbor
    logic [3:0] data_enable;
    logic [3:0] data_clock;

    always_ff @(posedge clk) begin
      if (rst) begin
        neighbor_valid_late[side] <= '0;
      end else begin
        neighbor_valid_late[side] <= {neighbor_valid_late[side][2:0], neighbor_valid[side]};
      end
    end

    assign data_enable = {neighbor_valid_late[side][2:0], neighbor_valid[side]};

    for (genvar stage = 0; stage < 4; stage++) begin : g_stage
      mceq_clock_gate u_gate (
        .clk(clk),
        .en(data_enable[stage]),
        .test_en(scan_en),
        .gclk(data_clock[stage])
      );

      if (stage == 0) begin : g_first
        always_ff @(posedge data_clock[stage]) begin
          neighbor_data_late[side][stage] <= neighbor_data[side];
        end
      end else begin : g_next
        always_ff @(posedge data_clock[stage]) begin
          neighbor_data_late[side][stage] <= neighbor_data_late[side][stage-1];
        end
      end
    end
  end

  // capture
  assign sample_write = capturing && sample_valid && count <= 9'd255;
  assign decision_write = capturing && state == CAPTURE && count >= 9'd10;
  assign sample_enable = sample_write || (adapting && count <= 9'd255);
  assign sample_address = count[7:0];

  // adapt reads rows 1 to 255, one row ahead of the count
  assign decision_enable = decision_write || (adapting && count <= 9'd254);
  assign decision_address = (state == CAPTURE) ? 8'(count - 9'd10) : 8'(count + 9'd1);

  assign decision_write_data = {
    5'd0,
    neighbor_valid_late[1][3],
    neighbor_valid_late[0][3],
    own_valid,
    error,
    neighbor_data_late[1][3],
    neighbor_data_late[0][3],
    own_decision
  };

  // Decision rows a cycle ahead. Row r is read in adapt cycle r-1 and sits
  // in this register in cycle r+1, where the 1.0 GHz unit takes it from the
  // memory's output. Row 0 would have to be read in the last capture cycle,
  // which writes row 255 on the single-port memory, so the register takes row
  // 0's write data at count 10 of the capture and holds it until adapt cycle 1.
  // In adapt cycle 0 the 1.0 GHz unit sees a stale row instead, which
  // read_present marks absent, so the kept rows differ only where no update
  // reads them.
  localparam int ROW_WIDTH = 59;

  logic first_row_write;
  logic ahead_load;
  logic ahead_clock;
  logic [ROW_WIDTH-1:0] decision_ahead;

  assign first_row_write = decision_write && count == 9'd10;
  assign ahead_load = adapting && count >= 9'd1 && count <= 9'd255;

  mceq_clock_gate u_ahead_gate (
    .clk(clk),
    .en(first_row_write || ahead_load),
    .test_en(scan_en),
    .gclk(ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    decision_ahead <= (state == ADAPT) ? decision_read_data[ROW_WIDTH-1:0] : decision_write_data[ROW_WIDTH-1:0];
  end

  // adapt: rows j+1 (from the register above), j, j-1 and j-2
  logic read_present;
  logic [2:0][2:0] kept_valid;
  logic [2:0][47:0] kept_row;
  logic kept_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_present <= 1'b0;
      kept_valid <= '0;
    end else begin
      read_present <= adapting && count <= 9'd255;
      kept_valid[0] <= (adapting && read_present) ? decision_ahead[OWN_VALID +: 3] : 3'd0;
      kept_valid[1] <= adapting ? kept_valid[0] : 3'd0;
      kept_valid[2] <= adapting ? kept_valid[1] : 3'd0;
    end
  end

  mceq_clock_gate u_kept_gate (
    .clk(clk),
    .en(adapting),
    .test_en(scan_en),
    .gclk(kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_row[0] <= decision_ahead[47:0];
    kept_row[1] <= kept_row[0];
    kept_row[2] <= kept_row[1];
  end

  // word 3 of a row stands empty, so that every field selects in range
  logic [3:0][3:0] row_valid;
  logic [3:0][3:0][15:0] row_words;

  assign row_valid[0] = {1'b0, read_present ? decision_ahead[OWN_VALID +: 3] : 3'd0};
  assign row_words[0] = {16'd0, decision_ahead[47:0]};

  for (genvar row = 1; row < 4; row++) begin : g_row
    assign row_valid[row] = {1'b0, kept_valid[row-1]};
    assign row_words[row] = {16'd0, kept_row[row-1]};
  end

  // per tap: group, own polarization, input polarization (butterfly) and for
  // each symbol the row (0 is j+1), word (own, low, high) and lane of its regressor
  localparam int FIELD_WIDTH = 16;

  function automatic logic [TAPS-1:0][FIELD_WIDTH-1:0] tap_fields();
    logic [TAPS-1:0][FIELD_WIDTH-1:0] fields;
    logic [1:0] group;
    logic pol;
    logic input_pol;
    int row [2];
    int word [2];
    int lane [2];
    int index;
    int offset;
    for (int tap = 0; tap < TAPS; tap++) begin
      input_pol = 1'b0;
      for (int symbol = 0; symbol < 2; symbol++) begin
        row[symbol] = 0;
        word[symbol] = 0;
        lane[symbol] = 0;
      end
      if (tap < 4) begin
        group = 2'd0;
        pol = 1'(tap / 2);
        input_pol = 1'(tap % 2);
      end else if (tap < 4 + 8 * CANCEL_TAPS) begin
        // c[pol][side][q][k]: neighbor symbol 2j + s + k - (K-1)/2
        group = 2'd1;
        index = tap - 4;
        pol = 1'(index / (4 * CANCEL_TAPS));
        for (int symbol = 0; symbol < 2; symbol++) begin
          offset = symbol + index % CANCEL_TAPS - (CANCEL_TAPS - 1) / 2 + 2;
          row[symbol] = 2 - offset / 2;
          word[symbol] = 1 + (index / (2 * CANCEL_TAPS)) % 2;
          lane[symbol] = 2 * ((index / CANCEL_TAPS) % 2) + offset % 2;
        end
      end else begin
        // b[pol][k]: own symbol 2j + s - k
        group = 2'd2;
        index = tap - 4 - 8 * CANCEL_TAPS;
        pol = 1'(index / 4);
        for (int symbol = 0; symbol < 2; symbol++) begin
          offset = symbol - (index % 4 + 1) + 4;
          row[symbol] = 3 - offset / 2;
          word[symbol] = 0;
          lane[symbol] = 2 * int'(pol) + offset % 2;
        end
      end
      fields[tap] = {
        group,
        pol,
        input_pol,
        2'(row[1]),
        2'(word[1]),
        2'(lane[1]),
        2'(row[0]),
        2'(word[0]),
        2'(lane[0])
      };
    end
    return fields;
  endfunction

  localparam logic [TAPS-1:0][FIELD_WIDTH-1:0] FIELDS = tap_fields();

  // Pointer to the tap of the next update. The gradient stage runs one tap
  // ahead with an index of its own, and its table entry and the tap's
  // accumulator are read a cycle earlier still, so that neither the table nor
  // the wide accumulator select lies on a stage.
  function automatic logic [5:0] following(input logic [5:0] tap);
    return (tap == 6'(TAPS - 1)) ? 6'd0 : tap + 6'd1;
  endfunction

  logic [5:0] pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (update) begin
      pointer <= following(pointer);
    end
  end

  logic gradient_step;
  logic [5:0] gradient_tap;
  logic [5:0] gradient_tap_next;
  logic [TAPS-1:0] gradient_one_hot;

  assign gradient_step = adapting && count >= 9'd2 && count <= 9'd257;
  assign gradient_tap_next = gradient_step ? following(gradient_tap) : pointer;

  always_ff @(posedge clk) begin
    gradient_tap <= gradient_tap_next;
  end

  always_comb begin
    gradient_one_hot = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      gradient_one_hot[tap] = gradient_tap == 6'(tap);
    end
  end

  // Update enables, one per tap, a cycle ahead. A gradient step in this cycle
  // means an update in the next, to the tap whose gradient is formed now,
  // unless adapt_enable drops in between.
  logic [TAPS-1:0] update_armed;

  always_ff @(posedge clk) begin
    if (rst || !gradient_step) begin
      update_armed <= '0;
    end else begin
      update_armed <= gradient_one_hot;
    end
  end

  // Regressor sources. Source 16*row + 4*word + lane is one lane of a kept
  // decision row, the same numbering as a symbol's row, word and lane in the
  // table. Only sources that some tap reads get a select register.
  function automatic logic [1:0][63:0] used_sources();
    logic [1:0][63:0] used;
    used = '0;
    for (int tap = 4; tap < TAPS; tap++) begin
      for (int symbol = 0; symbol < 2; symbol++) begin
        used[symbol][FIELDS[tap][6*symbol +: 6]] = 1'b1;
      end
    end
    return used;
  endfunction

  localparam logic [1:0][63:0] USED_SOURCES = used_sources();

  // decoded table entry of the next gradient
  logic [1:0][63:0] source_next;
  logic decision_regressor_next;
  logic gradient_pol_next;
  logic input_pol_next;

  always_comb begin
    source_next = '0;
    decision_regressor_next = 1'b0;
    gradient_pol_next = 1'b0;
    input_pol_next = 1'b0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (gradient_tap_next == 6'(tap)) begin
        decision_regressor_next = FIELDS[tap][15:14] != 2'd0;
        gradient_pol_next = FIELDS[tap][13];
        input_pol_next = FIELDS[tap][12];
        if (tap >= 4) begin
          for (int symbol = 0; symbol < 2; symbol++) begin
            source_next[symbol][FIELDS[tap][6*symbol +: 6]] = 1'b1;
          end
        end
      end
    end
  end

  // Registers of the gradient stage. Row j's error signs of the tap's
  // polarization and sample row j's symbols of its input polarization are
  // chosen as they are loaded.
  logic gradient_clock;
  logic [1:0][63:0] source_one_hot;
  logic decision_regressor;
  logic [3:0] error_signs;
  logic [31:0] sample_pair;

  mceq_clock_gate u_gradient_gate (
    .clk(clk),
    .en(adapting),
    .test_en(scan_en),
    .gclk(gradient_clock)
  );

  always_ff @(posedge gradient_clock) begin
    decision_regressor <= decision_regressor_next;
    error_signs <= decision_ahead[ERROR + 4*gradient_pol_next +: 4];
    sample_pair <= sample_read_data[32*input_pol_next +: 32];
  end

  for (genvar symbol = 0; symbol < 2; symbol++) begin : g_symbol
    for (genvar source = 0; source < 64; source++) begin : g_source
      if (USED_SOURCES[symbol][source]) begin : g_used
        logic chosen;

        always_ff @(posedge gradient_clock) begin
          chosen <= source_next[symbol][source];
        end

        assign source_one_hot[symbol][source] = chosen;
      end else begin : g_unused
        assign source_one_hot[symbol][source] = 1'b0;
      end
    end
  end

  // Gradient: conj(r) * e summed over the present symbols, with e = eI + j*eQ
  // and a sign bit of 1 counting -1. Butterfly taps take their regressor from
  // the sample row and decision taps from the decision rows, in two sums that
  // a register bit picks between, so the regressor select and the wide add
  // lie on separate paths. A decision gradient is within +-12.
  localparam int DECISION_GRADIENT_WIDTH = 5;

  logic own_present;
  logic signed [GRADIENT_WIDTH-1:0] butterfly_re;
  logic signed [GRADIENT_WIDTH-1:0] butterfly_im;
  logic signed [DECISION_GRADIENT_WIDTH-1:0] decision_re;
  logic signed [DECISION_GRADIENT_WIDTH-1:0] decision_im;
  logic signed [GRADIENT_WIDTH-1:0] gradient_re;
  logic signed [GRADIENT_WIDTH-1:0] gradient_im;

  assign own_present = row_valid[1][0];

  // The butterfly follows -conj(r) * e, which is the same sum with both error
  // signs inverted.
  always_comb begin
    logic signed [GRADIENT_WIDTH-1:0] sample_re;
    logic signed [GRADIENT_WIDTH-1:0] sample_im;
    logic error_re;
    logic error_im;
    butterfly_re = '0;
    butterfly_im = '0;
    for (int symbol = 0; symbol < 2; symbol++) begin
      sample_re = GRADIENT_WIDTH'($signed(sample_pair[16*symbol +: SAMPLE_WIDTH]));
      sample_im = GRADIENT_WIDTH'($signed(sample_pair[16*symbol+8 +: SAMPLE_WIDTH]));
      error_re = !error_signs[2*symbol];
      error_im = !error_signs[2*symbol+1];
      if (own_present) begin
        butterfly_re = butterfly_re + (error_re ? -sample_re : sample_re) + (error_im ? -sample_im : sample_im);
        butterfly_im = butterfly_im + (error_im ? -sample_re : sample_re) - (error_re ? -sample_im : sample_im);
      end
    end
  end

  // decision taps
  always_comb begin
    logic [3:0] regressor;
    logic regressor_valid;
    logic signed [DECISION_GRADIENT_WIDTH-1:0] regressor_re;
    logic signed [DECISION_GRADIENT_WIDTH-1:0] regressor_im;
    logic error_re;
    logic error_im;
    decision_re = '0;
    decision_im = '0;
    for (int symbol = 0; symbol < 2; symbol++) begin
      regressor = '0;
      regressor_valid = 1'b0;
      for (int source = 0; source < 64; source++) begin
        if (USED_SOURCES[symbol][source]) begin
          regressor |= {4{source_one_hot[symbol][source]}}
                     & row_words[source / 16][(source / 4) % 4][4*(source % 4) +: 4];
          regressor_valid |= source_one_hot[symbol][source] && row_valid[source / 16][(source / 4) % 4];
        end
      end
      regressor_re = DECISION_GRADIENT_WIDTH'(2 * int'(regressor[1:0]) - 3);
      regressor_im = DECISION_GRADIENT_WIDTH'(2 * int'(regressor[3:2]) - 3);
      error_re = error_signs[2*symbol];
      error_im = error_signs[2*symbol+1];
      if (own_present && regressor_valid) begin
        decision_re = decision_re + (error_re ? -regressor_re : regressor_re) + (error_im ? -regressor_im : regressor_im);
        decision_im = decision_im + (error_im ? -regressor_re : regressor_re) - (error_re ? -regressor_im : regressor_im);
      end
    end
  end

  assign gradient_re = decision_regressor ? GRADIENT_WIDTH'(decision_re) : butterfly_re;
  assign gradient_im = decision_regressor ? GRADIENT_WIDTH'(decision_im) : butterfly_im;

  // Update: accumulator of the pointed tap plus gradient << step, saturated.
  // The accumulator is read with the gradient, and a configuration write to
  // that tap in the same cycle is taken in its place.
  logic [3:0][1:0][BUTTERFLY_ACCUMULATOR-1:0] butterfly_accumulator;
  logic [TAPS-5:0][1:0][TAP_ACCUMULATOR-1:0] other_accumulator;
  logic [1:0][BUTTERFLY_ACCUMULATOR-1:0] selected_next;
  logic [1:0][BUTTERFLY_ACCUMULATOR-1:0] selected;

  always_comb begin
    selected_next = '0;
    for (int tap = 0; tap < 4; tap++) begin
      if (gradient_one_hot[tap]) begin
        selected_next = butterfly_accumulator[tap];
      end
    end
    for (int tap = 4; tap < TAPS; tap++) begin
      if (gradient_one_hot[tap]) begin
        selected_next[0] = BUTTERFLY_ACCUMULATOR'($signed(other_accumulator[tap-4][0]));
        selected_next[1] = BUTTERFLY_ACCUMULATOR'($signed(other_accumulator[tap-4][1]));
      end
    end
    if (tap_write && tap_index == gradient_tap) begin
      if (gradient_tap < 6'd4) begin
        selected_next[0] = {tap_write_data[0], GUARD_WIDTH'(0)};
        selected_next[1] = {tap_write_data[1], GUARD_WIDTH'(0)};
      end else begin
        selected_next[0] = BUTTERFLY_ACCUMULATOR'($signed({tap_write_data[0][TAP_WIDTH-1:0], GUARD_WIDTH'(0)}));
        selected_next[1] = BUTTERFLY_ACCUMULATOR'($signed({tap_write_data[1][TAP_WIDTH-1:0], GUARD_WIDTH'(0)}));
      end
    end
  end

  logic signed [GRADIENT_WIDTH-1:0] gradient [2];

  always_ff @(posedge gradient_clock) begin
    gradient[0] <= gradient_re;
    gradient[1] <= gradient_im;
    selected <= selected_next;
  end

  // Two adders: the butterfly's, and one for the canceller and feedback taps
  // whose step nibble is chosen by a register loaded a cycle ahead.
  localparam int CANCEL_END = 4 + 8 * CANCEL_TAPS;

  logic update_feedback;

  always_ff @(posedge clk) begin
    update_feedback <= gradient_tap >= 6'(CANCEL_END);
  end

  logic [3:0] other_shift;
  logic [1:0][BUTTERFLY_ACCUMULATOR-1:0] butterfly_result;
  logic [1:0][TAP_ACCUMULATOR-1:0] other_result;

  assign other_shift = update_feedback ? step[11:8] : step[7:4];

  for (genvar part = 0; part < 2; part++) begin : g_update
    localparam logic signed [UPDATE_WIDTH-1:0] BUTTERFLY_HIGH = (1 <<< (BUTTERFLY_ACCUMULATOR - 1)) - 1;
    localparam logic signed [UPDATE_WIDTH-1:0] BUTTERFLY_LOW = -(1 <<< (BUTTERFLY_ACCUMULATOR - 1));
    localparam logic signed [UPDATE_WIDTH-1:0] OTHER_HIGH = (1 <<< (TAP_ACCUMULATOR - 1)) - 1;
    localparam logic signed [UPDATE_WIDTH-1:0] OTHER_LOW = -(1 <<< (TAP_ACCUMULATOR - 1));

    logic signed [UPDATE_WIDTH-1:0] butterfly_total;
    logic signed [UPDATE_WIDTH-1:0] other_total;

    assign butterfly_total = UPDATE_WIDTH'($signed(selected[part])) + (UPDATE_WIDTH'(gradient[part]) <<< step[3:0]);
    assign other_total = UPDATE_WIDTH'($signed(selected[part])) + (UPDATE_WIDTH'(gradient[part]) <<< other_shift);

    assign butterfly_result[part] = (butterfly_total > BUTTERFLY_HIGH) ? BUTTERFLY_ACCUMULATOR'(BUTTERFLY_HIGH)
                                  : (butterfly_total < BUTTERFLY_LOW) ? BUTTERFLY_ACCUMULATOR'(BUTTERFLY_LOW)
                                  : BUTTERFLY_ACCUMULATOR'(butterfly_total);
    assign other_result[part] = (other_total > OTHER_HIGH) ? TAP_ACCUMULATOR'(OTHER_HIGH)
                              : (other_total < OTHER_LOW) ? TAP_ACCUMULATOR'(OTHER_LOW)
                              : TAP_ACCUMULATOR'(other_total);
  end

  // accumulators; a configuration write sets the live bits and clears the guard bits
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic write_hit;
    logic update_hit;
    logic tap_clock;

    assign write_hit = tap_write && tap_index == 6'(tap);
    assign update_hit = adapt_enable && update_armed[tap];

    // reset opens the gate, so that the banks clear while idle
    mceq_clock_gate u_gate (
      .clk(clk),
      .en(write_hit || update_hit || rst),
      .test_en(scan_en),
      .gclk(tap_clock)
    );

    if (tap < 4) begin : g_butterfly
      localparam logic [BUTTERFLY_ACCUMULATOR-1:0] ONE = BUTTERFLY_ACCUMULATOR'(1024) << GUARD_WIDTH;
      localparam logic [BUTTERFLY_ACCUMULATOR-1:0] RESET_RE = (tap == 0 || tap == 3) ? ONE : '0;

      logic [1:0][BUTTERFLY_ACCUMULATOR-1:0] accumulator;

      always_ff @(posedge tap_clock) begin
        if (rst) begin
          accumulator[0] <= RESET_RE;
          accumulator[1] <= '0;
        end else if (write_hit) begin
          accumulator[0] <= {tap_write_data[0], GUARD_WIDTH'(0)};
          accumulator[1] <= {tap_write_data[1], GUARD_WIDTH'(0)};
        end else begin
          accumulator <= butterfly_result;
        end
      end

      assign butterfly_accumulator[tap] = accumulator;
      assign butterfly_taps[tap][0] = accumulator[0][BUTTERFLY_ACCUMULATOR-1 -: BUTTERFLY_WIDTH];
      assign butterfly_taps[tap][1] = accumulator[1][BUTTERFLY_ACCUMULATOR-1 -: BUTTERFLY_WIDTH];
    end else begin : g_other
      logic [1:0][TAP_ACCUMULATOR-1:0] accumulator;

      always_ff @(posedge tap_clock) begin
        if (rst) begin
          accumulator <= '0;
        end else if (write_hit) begin
          accumulator[0] <= {tap_write_data[0][TAP_WIDTH-1:0], GUARD_WIDTH'(0)};
          accumulator[1] <= {tap_write_data[1][TAP_WIDTH-1:0], GUARD_WIDTH'(0)};
        end else begin
          accumulator <= other_result;
        end
      end

      assign other_accumulator[tap-4] = accumulator;
      assign other_taps[tap-4][0] = accumulator[0][TAP_ACCUMULATOR-1 -: TAP_WIDTH];
      assign other_taps[tap-4][1] = accumulator[1][TAP_ACCUMULATOR-1 -: TAP_WIDTH];
    end
  end

endmodule
