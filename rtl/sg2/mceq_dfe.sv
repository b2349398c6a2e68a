// Decision feedback, stages 10 to 12, for speed grade 2.
// Every register holds what it holds in the 1.0 GHz unit, in the same cycle,
// and stages 10 and 12 are that unit's. Stage 11 slices symbol 0 and the 16
// candidates of symbol 1 from their carry-save sums, with each threshold
// folded in as a constant so that only signs are formed, and symbol 0's signs
// pick the candidate through a one-hot AND-OR.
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

  // Stage 11, the feedback loop. Products enter as two operands each, which
  // keeps the triple of a live tap off the loop. An absent loop register
  // clears every operand rather than the sums. The sums come out the same, and
  // the mask stays off the end of the tree.
  function automatic logic [1:0][Z_WIDTH-1:0] compress(input logic [Z_WIDTH-1:0] a,
                                                       input logic [Z_WIDTH-1:0] b,
                                                       input logic [Z_WIDTH-1:0] c);
    logic [1:0][Z_WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // number of ones among eight bits: the count of each pair, then their sum
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pairs;
    for (int n = 0; n < 4; n++) begin
      pairs[n] = {bits[2*n] & bits[2*n+1], bits[2*n] ^ bits[2*n+1]};
    end
    return 4'(pairs[0]) + 4'(pairs[1]) + 4'(pairs[2]) + 4'(pairs[3]);
  endfunction

  // eight operands and their carries to a sum and a carry vector
  function automatic logic [1:0][Z_WIDTH-1:0] carry_save(input operand_t [7:0] operands);
    logic [8:0][Z_WIDTH-1:0] rows;
    logic [7:0] carries;
    logic [1:0][Z_WIDTH-1:0] first_a;
    logic [1:0][Z_WIDTH-1:0] first_b;
    logic [1:0][Z_WIDTH-1:0] first_c;
    logic [1:0][Z_WIDTH-1:0] second_a;
    logic [1:0][Z_WIDTH-1:0] second_b;
    logic [1:0][Z_WIDTH-1:0] third;
    for (int n = 0; n < 8; n++) begin
      rows[n] = Z_WIDTH'(operands[n].value);
      carries[n] = operands[n].carry;
    end
    rows[8] = Z_WIDTH'(count_ones(carries));
    first_a = compress(rows[0], rows[1], rows[2]);
    first_b = compress(rows[3], rows[4], rows[5]);
    first_c = compress(rows[6], rows[7], rows[8]);
    second_a = compress(first_a[0], first_a[1], first_b[0]);
    second_b = compress(first_b[1], first_c[0], first_c[1]);
    third = compress(second_a[0], second_a[1], second_b[0]);
    return compress(third[0], third[1], second_b[1]);
  endfunction

  // group generate and propagate of eight bit positions
  function automatic logic [1:0] span(input logic [7:0] generate_bits, input logic [7:0] propagate_bits);
    logic [3:0] pair_generate;
    logic [3:0] pair_propagate;
    logic [1:0] quad_generate;
    logic [1:0] quad_propagate;
    for (int n = 0; n < 4; n++) begin
      pair_generate[n] = generate_bits[2*n+1] | (propagate_bits[2*n+1] & generate_bits[2*n]);
      pair_propagate[n] = propagate_bits[2*n+1] & propagate_bits[2*n];
    end
    for (int n = 0; n < 2; n++) begin
      quad_generate[n] = pair_generate[2*n+1] | (pair_propagate[2*n+1] & pair_generate[2*n]);
      quad_propagate[n] = pair_propagate[2*n+1] & pair_propagate[2*n];
    end
    return {quad_generate[1] | (quad_propagate[1] & quad_generate[0]), quad_propagate[1] & quad_propagate[0]};
  endfunction

  // sign of bits 16..8 of sum + carry + {offset, 8'b0}, given the carry out of the low byte
  function automatic logic upper_sign(input logic [8:0] sum,
                                      input logic [8:0] carry,
                                      input logic [8:0] offset,
                                      input logic low_carry);
    logic [8:0] folded_sum;
    logic [8:0] folded_carry;
    logic [1:0] upper;
    folded_sum = sum ^ carry ^ offset;
    folded_carry = ((sum & carry) | (sum & offset) | (carry & offset)) << 1;
    upper = span({folded_sum[7:1] & folded_carry[7:1], 1'b0}, {folded_sum[7:1] | folded_carry[7:1], 1'b1});
    return folded_sum[8] ^ folded_carry[8] ^ (upper[1] | (upper[0] & folded_sum[0] & low_carry));
  endfunction

  // Signs of s + 256, s and s - 256 for s = sum + carry, without the sum
  // itself. The slicer's thresholds -256, 0 and +256 lie on the byte
  // boundary, so the three share the carry out of the low byte.
  function automatic logic [2:0] threshold_signs(input logic [Z_WIDTH-1:0] sum, input logic [Z_WIDTH-1:0] carry);
    logic [1:0] low;
    logic [1:0] upper;
    logic below_high;
    logic below_zero;
    logic below_low;
    low = span(sum[7:0] & carry[7:0], sum[7:0] | carry[7:0]);
    upper = span(sum[15:8] & carry[15:8], sum[15:8] | carry[15:8]);
    below_zero = sum[16] ^ carry[16] ^ (upper[1] | (upper[0] & low[1]));
    below_low = upper_sign(sum[16:8], carry[16:8], 9'h001, low[1]);
    below_high = upper_sign(sum[16:8], carry[16:8], 9'h1ff, low[1]);
    return {below_high, below_zero, below_low};
  endfunction

  // level index {!negative, high} from the three signs, as slice() gives it
  function automatic logic [1:0] level_of(input logic [2:0] signs);
    return {!signs[1], signs[1] ? !signs[0] : !signs[2]};
  endfunction

  // the same level as one-hot, level 0 in bit 0
  function automatic logic [3:0] one_hot_of(input logic [2:0] signs);
    return {!signs[1] && !signs[2], !signs[1] && signs[2], signs[1] && !signs[0], signs[1] && signs[0]};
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
    logic [3:0] first_decision;
    logic [1:0][3:0] first_one_hot;
    logic [15:0] select;
    logic [15:0][3:0] candidate_decision;
    logic [15:0][3:0] candidate_selected;
    logic [3:0] second_decision;

    // block n-1: f(2n-1) and f(2n-2)
    assign late_decision = loop_decision[4*(2*pol+1) +: 4];
    assign early_decision = loop_decision[4*(2*pol) +: 4];

    assign tap1_late = times_decision_pair(taps[4*pol], late_decision, 1'b1, loop_valid);
    assign tap2_early = times_decision_pair(taps[4*pol+1], early_decision, 1'b1, loop_valid);
    assign tap2_late = times_decision_pair(taps[4*pol+1], late_decision, 1'b1, loop_valid);
    assign tap3_early = times_decision_pair(taps[4*pol+2], early_decision, 1'b1, loop_valid);

    // first: -b1*f(2n-1) - b2*f(2n-2); common: -b2*f(2n-1) - b3*f(2n-2)
    assign first_terms[0] = carry_save({tap1_late.re, tap2_early.re});
    assign first_terms[1] = carry_save({tap1_late.im, tap2_early.im});
    assign common_terms[0] = carry_save({tap2_late.re, tap3_early.re});
    assign common_terms[1] = carry_save({tap2_late.im, tap3_early.im});

    // symbol 0
    for (genvar part = 0; part < 2; part++) begin : g_first
      logic [1:0][Z_WIDTH-1:0] first_sum;
      logic [2:0] first_signs;

      assign first_sum = compress(first[pol][part], first_terms[part][0], first_terms[part][1]);
      assign first_signs = threshold_signs(first_sum[0], first_sum[1]);
      assign first_decision[2*part +: 2] = level_of(first_signs);
      assign first_one_hot[part] = one_hot_of(first_signs);
      assign first_z_next[pol][part] = first[pol][part] + first_terms[part][0] + first_terms[part][1];
    end

    // symbol 1, every candidate, and the one that symbol 0 selects
    for (genvar value = 0; value < 16; value++) begin : g_candidate
      for (genvar part = 0; part < 2; part++) begin : g_part
        logic [1:0][Z_WIDTH-1:0] candidate_sum;

        assign candidate_sum = compress(candidates[pol][value][part], common_terms[part][0], common_terms[part][1]);
        assign candidate_decision[value][2*part +: 2] = level_of(threshold_signs(candidate_sum[0],
                                                                                 candidate_sum[1]));
      end

      assign select[value] = first_one_hot[0][value % 4] & first_one_hot[1][value / 4];
      assign candidate_selected[value] = {4{select[value]}} & candidate_decision[value];
    end

    always_comb begin
      second_decision = '0;
      for (int value = 0; value < 16; value++) begin
        second_decision = second_decision | candidate_selected[value];
      end
    end

    assign decision_next[4*(2*pol) +: 4] = first_decision;
    assign decision_next[4*(2*pol+1) +: 4] = second_decision;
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
