// Decision feedback, stages 10 to 12.
// Stage 10 subtracts the terms of block n-2, which the loop register holds
// one cycle ahead, and forms symbol 1 for each of the 16 values that symbol 0
// can take. Stage 11 subtracts the terms of block n-1, slices symbol 0 and the
// 16 candidates side by side and keeps the candidate that symbol 0 chose, so
// the loop closes in one cycle. Stage 12 forms symbol 1 once more from its
// parts, then the soft symbols and error signs.
module mceq_dfe
  import mceq_carrier_pkg::*;
#(
  parameter int CANCEL_TAPS = 3,
  localparam int U_WIDTH = u_width(CANCEL_TAPS),
  localparam int Z_WIDTH = z_width(CANCEL_TAPS)
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic u_valid,
  input  logic [3:0][1:0][U_WIDTH-1:0] u,

  // [4*pol + k-1]
  input  logic [7:0][1:0][TAP_WIDTH-1:0] taps,

  output logic soft_valid,
  output logic [63:0] soft_data,
  output logic [15:0] decision,
  output logic [7:0] error
);

  // valids
  logic precompute_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      precompute_valid <= 1'b0;
    end else begin
      precompute_valid <= u_valid;
    end
  end

  // loop register, final decisions of the block before
  logic loop_valid;
  logic [15:0] loop_decision;

  // stage 10, [pol][part]
  logic [1:0][1:0][Z_WIDTH-1:0] first_next;
  logic [1:0][1:0][Z_WIDTH-1:0] second_next;
  logic [1:0][15:0][1:0][Z_WIDTH-1:0] candidate_next;

  for (genvar pol = 0; pol < 2; pol++) begin : g_precompute
    logic [3:0] late_decision;
    logic [3:0] early_decision;
    term_t tap3_late;
    term_t tap4_early;
    term_t tap4_late;
    logic signed [Z_WIDTH-1:0] second_re;
    logic signed [Z_WIDTH-1:0] second_im;
    logic [3:0][Z_WIDTH-1:0] partial_re;
    logic [3:0][Z_WIDTH-1:0] partial_im;
    logic [1:0][TAP_WIDTH+1:0] tap1_triple;
    logic [1:0][TAP_WIDTH+1:0] tap3_triple;
    logic [1:0][TAP_WIDTH+1:0] tap4_triple;

    for (genvar part = 0; part < 2; part++) begin : g_triple
      assign tap1_triple[part] = triple(taps[4*pol][part]);
      assign tap3_triple[part] = triple(taps[4*pol+2][part]);
      assign tap4_triple[part] = triple(taps[4*pol+3][part]);
    end

    // block n-2: f(2n-3) and f(2n-4)
    assign late_decision = loop_decision[4*(2*pol+1) +: 4];
    assign early_decision = loop_decision[4*(2*pol) +: 4];

    assign tap3_late = times_decision(taps[4*pol+2], tap3_triple, late_decision, 1'b1, loop_valid);
    assign tap4_early = times_decision(taps[4*pol+3], tap4_triple, early_decision, 1'b1, loop_valid);
    assign tap4_late = times_decision(taps[4*pol+3], tap4_triple, late_decision, 1'b1, loop_valid);

    assign first_next[pol][0] = Z_WIDTH'($signed(u[2*pol][0]))
                              + Z_WIDTH'(tap3_late.re[0].value) + Z_WIDTH'(tap3_late.re[1].value)
                              + Z_WIDTH'(tap4_early.re[0].value) + Z_WIDTH'(tap4_early.re[1].value)
                              + Z_WIDTH'(tap3_late.re[0].carry) + Z_WIDTH'(tap3_late.re[1].carry)
                              + Z_WIDTH'(tap4_early.re[0].carry) + Z_WIDTH'(tap4_early.re[1].carry);
    assign first_next[pol][1] = Z_WIDTH'($signed(u[2*pol][1]))
                              + Z_WIDTH'(tap3_late.im[0].value) + Z_WIDTH'(tap3_late.im[1].value)
                              + Z_WIDTH'(tap4_early.im[0].value) + Z_WIDTH'(tap4_early.im[1].value)
                              + Z_WIDTH'(tap3_late.im[0].carry) + Z_WIDTH'(tap3_late.im[1].carry)
                              + Z_WIDTH'(tap4_early.im[0].carry) + Z_WIDTH'(tap4_early.im[1].carry);

    assign second_re = Z_WIDTH'($signed(u[2*pol+1][0]))
                     + Z_WIDTH'(tap4_late.re[0].value) + Z_WIDTH'(tap4_late.re[1].value)
                     + Z_WIDTH'(tap4_late.re[0].carry) + Z_WIDTH'(tap4_late.re[1].carry);
    assign second_im = Z_WIDTH'($signed(u[2*pol+1][1]))
                     + Z_WIDTH'(tap4_late.im[0].value) + Z_WIDTH'(tap4_late.im[1].value)
                     + Z_WIDTH'(tap4_late.im[0].carry) + Z_WIDTH'(tap4_late.im[1].carry);
    assign second_next[pol] = {second_im, second_re};

    // Symbol 1 less b1*w for the 16 values w of symbol 0. The real part is
    // second - b1I*wI + b1Q*wQ and the imaginary part second - b1I*wQ - b1Q*wI,
    // so each part first takes its b1I term for the four levels.
    for (genvar level = 0; level < 4; level++) begin : g_partial
      operand_t in_phase;

      assign in_phase = product(taps[4*pol][0], tap1_triple[0], 2'(level), 1'b1, 1'b1);
      assign partial_re[level] = second_re + Z_WIDTH'(in_phase.value) + Z_WIDTH'(in_phase.carry);
      assign partial_im[level] = second_im + Z_WIDTH'(in_phase.value) + Z_WIDTH'(in_phase.carry);
    end

    for (genvar value = 0; value < 16; value++) begin : g_candidate
      localparam int LEVEL_RE = value % 4;
      localparam int LEVEL_IM = value / 4;

      operand_t quadrature_re;
      operand_t quadrature_im;

      assign quadrature_re = product(taps[4*pol][1], tap1_triple[1], 2'(LEVEL_IM), 1'b0, 1'b1);
      assign quadrature_im = product(taps[4*pol][1], tap1_triple[1], 2'(LEVEL_RE), 1'b1, 1'b1);
      assign candidate_next[pol][value][0] = $signed(partial_re[LEVEL_RE]) + Z_WIDTH'(quadrature_re.value)
                                           + Z_WIDTH'(quadrature_re.carry);
      assign candidate_next[pol][value][1] = $signed(partial_im[LEVEL_IM]) + Z_WIDTH'(quadrature_im.value)
                                           + Z_WIDTH'(quadrature_im.carry);
    end
  end

  logic [1:0][1:0][Z_WIDTH-1:0] first;
  logic [1:0][15:0][1:0][Z_WIDTH-1:0] candidates;
  logic [1:0][1:0][Z_WIDTH-1:0] second;
  logic [1:0][1:0][TAP_WIDTH-1:0] offset_tap;
  logic precompute_clock;

  mceq_clock_gate u_precompute_gate (
    .clk(clk),
    .en(u_valid),
    .test_en(scan_en),
    .gclk(precompute_clock)
  );

  always_ff @(posedge precompute_clock) begin
    first <= first_next;
    candidates <= candidate_next;
    second <= second_next;
    offset_tap <= {taps[4], taps[0]};
  end

  // Stage 11, the feedback loop. The decisions in the loop register are all
  // present or all absent, so the mask acts on the carry-save sums and not on
  // each operand. Products enter as two operands each, which keeps the triple
  // of a live tap off the loop, and the terms common to the 16 candidates stay
  // in carry-save form, so that each candidate takes one carry-propagate add.
  function automatic logic [1:0][Z_WIDTH-1:0] compress(input logic [Z_WIDTH-1:0] a,
                                                       input logic [Z_WIDTH-1:0] b,
                                                       input logic [Z_WIDTH-1:0] c);
    logic [1:0][Z_WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // eight operands and their carries to a sum and a carry vector
  function automatic logic [1:0][Z_WIDTH-1:0] carry_save(input operand_t [7:0] operands);
    logic [8:0][Z_WIDTH-1:0] rows;
    logic [3:0] carries;
    logic [1:0][Z_WIDTH-1:0] first_a;
    logic [1:0][Z_WIDTH-1:0] first_b;
    logic [1:0][Z_WIDTH-1:0] first_c;
    logic [1:0][Z_WIDTH-1:0] second_a;
    logic [1:0][Z_WIDTH-1:0] second_b;
    logic [1:0][Z_WIDTH-1:0] third;
    carries = '0;
    for (int n = 0; n < 8; n++) begin
      rows[n] = Z_WIDTH'(operands[n].value);
      carries = carries + 4'(operands[n].carry);
    end
    rows[8] = Z_WIDTH'(carries);
    first_a = compress(rows[0], rows[1], rows[2]);
    first_b = compress(rows[3], rows[4], rows[5]);
    first_c = compress(rows[6], rows[7], rows[8]);
    second_a = compress(first_a[0], first_a[1], first_b[0]);
    second_b = compress(first_b[1], first_c[0], first_c[1]);
    third = compress(second_a[0], second_a[1], second_b[0]);
    return compress(third[0], third[1], second_b[1]);
  endfunction

  logic [15:0] decision_next;
  logic [1:0][1:0][Z_WIDTH-1:0] first_z_next;
  logic [1:0][1:0][1:0][Z_WIDTH-1:0] common_next;

  for (genvar pol = 0; pol < 2; pol++) begin : g_loop
    logic [3:0] late_decision;
    logic [3:0] early_decision;
    term_pair_t tap1_late;
    term_pair_t tap2_early;
    term_pair_t tap2_late;
    term_pair_t tap3_early;
    logic [1:0][1:0][Z_WIDTH-1:0] first_terms;
    logic [1:0][1:0][Z_WIDTH-1:0] common_terms;
    logic [1:0][Z_WIDTH-1:0] first_z;
    logic [3:0] first_decision;
    logic [15:0][3:0] candidate_decision;

    // block n-1: f(2n-1) and f(2n-2)
    assign late_decision = loop_decision[4*(2*pol+1) +: 4];
    assign early_decision = loop_decision[4*(2*pol) +: 4];

    assign tap1_late = times_decision_pair(taps[4*pol], late_decision, 1'b1, 1'b1);
    assign tap2_early = times_decision_pair(taps[4*pol+1], early_decision, 1'b1, 1'b1);
    assign tap2_late = times_decision_pair(taps[4*pol+1], late_decision, 1'b1, 1'b1);
    assign tap3_early = times_decision_pair(taps[4*pol+2], early_decision, 1'b1, 1'b1);

    // first: -b1*f(2n-1) - b2*f(2n-2); common: -b2*f(2n-1) - b3*f(2n-2)
    assign first_terms[0] = loop_valid ? carry_save({tap1_late.re, tap2_early.re}) : '0;
    assign first_terms[1] = loop_valid ? carry_save({tap1_late.im, tap2_early.im}) : '0;
    assign common_terms[0] = loop_valid ? carry_save({tap2_late.re, tap3_early.re}) : '0;
    assign common_terms[1] = loop_valid ? carry_save({tap2_late.im, tap3_early.im}) : '0;

    // symbol 0
    for (genvar part = 0; part < 2; part++) begin : g_first
      assign first_z[part] = first[pol][part] + first_terms[part][0] + first_terms[part][1];
      assign first_decision[2*part +: 2] = slice(SLICE_WIDTH'($signed(first_z[part])));
    end

    // symbol 1, every candidate
    for (genvar value = 0; value < 16; value++) begin : g_candidate
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic [Z_WIDTH-1:0] candidate_z;

        assign candidate_z = candidates[pol][value][part] + common_terms[part][0] + common_terms[part][1];
        assign candidate_decision[value][2*part +: 2] = slice(SLICE_WIDTH'($signed(candidate_z)));
      end
    end

    assign decision_next[4*(2*pol) +: 4] = first_decision;
    assign decision_next[4*(2*pol+1) +: 4] = candidate_decision[first_decision];
    assign first_z_next[pol] = first_z;
    assign common_next[pol] = common_terms;
  end

  logic [1:0][1:0][Z_WIDTH-1:0] first_z;
  logic [1:0][1:0][1:0][Z_WIDTH-1:0] common;
  logic [1:0][1:0][Z_WIDTH-1:0] second_late;
  logic [1:0][1:0][TAP_WIDTH-1:0] offset_tap_late;
  logic loop_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= precompute_valid;
    end
  end

  mceq_clock_gate u_loop_gate (
    .clk(clk),
    .en(precompute_valid),
    .test_en(scan_en),
    .gclk(loop_clock)
  );

  always_ff @(posedge loop_clock) begin
    loop_decision <= decision_next;
    first_z <= first_z_next;
    common <= common_next;
    second_late <= second;
    offset_tap_late <= offset_tap;
  end

  // Symbol 1 again: second - b1*f(2n) - b2*f(2n-1) - b3*f(2n-2), with b1 as
  // stage 10 read it. The common terms are kept in carry-save form, so that
  // synthesis does not share one carry-propagate add among the candidates.
  logic [3:0][1:0][Z_WIDTH-1:0] z;

  for (genvar pol = 0; pol < 2; pol++) begin : g_second
    term_pair_t offset;

    assign offset = times_decision_pair(offset_tap_late[pol], loop_decision[4*(2*pol) +: 4], 1'b1, 1'b1);
    assign z[2*pol] = first_z[pol];

    always_comb begin
      z[2*pol+1][0] = second_late[pol][0] + common[pol][0][0] + common[pol][0][1];
      z[2*pol+1][1] = second_late[pol][1] + common[pol][1][0] + common[pol][1][1];
      for (int n = 0; n < 4; n++) begin
        z[2*pol+1][0] = z[2*pol+1][0] + Z_WIDTH'(offset.re[n].value) + Z_WIDTH'(offset.re[n].carry);
        z[2*pol+1][1] = z[2*pol+1][1] + Z_WIDTH'(offset.im[n].value) + Z_WIDTH'(offset.im[n].carry);
      end
    end
  end

  // stage 12, soft symbols z >>> 2 saturated to 8 bits, and error signs
  logic [63:0] soft_next;
  logic [7:0] error_next;
  logic output_clock;

  for (genvar lane = 0; lane < 4; lane++) begin : g_output
    for (genvar part = 0; part < 2; part++) begin : g_part
      logic signed [Z_WIDTH-1:0] value;
      logic signed [Z_WIDTH-1:0] quarter;
      logic signed [Z_WIDTH-1:0] grid;
      logic [1:0] index;

      assign value = z[lane][part];
      assign quarter = value >>> 2;
      assign index = loop_decision[4*lane+2*part +: 2];

      // 128 * (2*index - 3)
      assign grid = Z_WIDTH'(256 * int'(index) - 384);

      assign soft_next[16*lane+8*part +: 8] = (quarter > 127) ? 8'sd127 : (quarter < -128) ? -8'sd128 : 8'(quarter);
      assign error_next[2*lane+part] = value < grid;
    end
  end

  mceq_clock_gate u_output_gate (
    .clk(clk),
    .en(loop_valid),
    .test_en(scan_en),
    .gclk(output_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      soft_valid <= 1'b0;
    end else begin
      soft_valid <= loop_valid;
    end
  end

  always_ff @(posedge output_clock) begin
    soft_data <= soft_next;
    decision <= loop_decision;
    error <= error_next;
  end

endmodule
