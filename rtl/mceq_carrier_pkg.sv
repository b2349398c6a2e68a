// Widths and decision arithmetic shared by the carrier units
package mceq_carrier_pkg;

  localparam int SAMPLE_WIDTH = 8;
  localparam int BUTTERFLY_WIDTH = 12;
  localparam int TAP_WIDTH = 10;
  localparam int GUARD_WIDTH = 12;
  localparam int Y_WIDTH = 14;

  // c*d or b*f per part, within +-3072
  localparam int TERM_MAX = 3072;

  // widest value that is ever sliced
  localparam int SLICE_WIDTH = 24;

  // bound of |y| in quarter-sample units
  localparam int Y_MAX = 4096;

  // bits of a signed value whose magnitude is at most the argument
  function automatic int signed_width(input int magnitude);
    int width;
    width = 32;
    for (int bits = 31; bits > 0; bits--) begin
      if ((longint'(1) << (bits - 1)) > longint'(magnitude)) begin
        width = bits;
      end
    end
    return width;
  endfunction

  // one canceller side, both neighbor polarizations
  function automatic int side_width(input int cancel_taps);
    return signed_width(2 * cancel_taps * TERM_MAX);
  endfunction

  // canceller output u
  function automatic int u_width(input int cancel_taps);
    return signed_width(Y_MAX + 4 * cancel_taps * TERM_MAX);
  endfunction

  // after the four feedback taps
  function automatic int z_width(input int cancel_taps);
    return signed_width(Y_MAX + 4 * cancel_taps * TERM_MAX + 4 * TERM_MAX);
  endfunction

  // Level index 0..3 of a value in quarter-sample units, by the thresholds
  // -256, 0 and +256: the sign and whether bits 8 and up are all zeros or all
  // ones.
  function automatic logic [1:0] slice(input logic signed [SLICE_WIDTH-1:0] value);
    logic negative;
    logic high;
    negative = value[SLICE_WIDTH-1];
    high = negative ? &value[SLICE_WIDTH-2:8] : |value[SLICE_WIDTH-2:8];
    return {!negative, high};
  endfunction

  // Products with a decision value v = 2*index - 3 are summed as operands.
  // A negative product enters as the complement of its magnitude with a
  // carry of 1, and the carries are added once at the end of each sum.
  typedef struct packed {
    logic signed [TAP_WIDTH+1:0] value;
    logic carry;
  } operand_t;

  typedef struct packed {
    operand_t [1:0] re;
    operand_t [1:0] im;
  } term_t;

  typedef struct packed {
    operand_t [3:0] re;
    operand_t [3:0] im;
  } term_pair_t;

  function automatic logic signed [TAP_WIDTH+1:0] triple(input logic signed [TAP_WIDTH-1:0] tap);
    return (TAP_WIDTH+2)'(tap) + ((TAP_WIDTH+2)'(tap) <<< 1);
  endfunction

  function automatic operand_t signed_operand(input logic signed [TAP_WIDTH+1:0] magnitude,
                                              input logic negative,
                                              input logic present);
    operand_t operand;
    operand.value = !present ? '0 : negative ? ~magnitude : magnitude;
    operand.carry = present && negative;
    return operand;
  endfunction

  // tap * v, or -tap * v with flip, as one operand from the tap and its triple
  function automatic operand_t product(input logic signed [TAP_WIDTH-1:0] tap,
                                       input logic signed [TAP_WIDTH+1:0] tap_triple,
                                       input logic [1:0] index,
                                       input logic flip,
                                       input logic present);
    logic signed [TAP_WIDTH+1:0] magnitude;
    magnitude = (index[1] == index[0]) ? tap_triple : (TAP_WIDTH+2)'(tap);
    return signed_operand(magnitude, !index[1] ^ flip, present);
  endfunction

  // the same as two operands, 2*tap*(+-1) + tap*(+-1), without the triple
  function automatic operand_t [1:0] product_pair(input logic signed [TAP_WIDTH-1:0] tap,
                                                  input logic [1:0] index,
                                                  input logic flip,
                                                  input logic present);
    operand_t [1:0] operands;
    operands[1] = signed_operand((TAP_WIDTH+2)'(tap) <<< 1, !index[1] ^ flip, present);
    operands[0] = signed_operand((TAP_WIDTH+2)'(tap), !index[0] ^ flip, present);
    return operands;
  endfunction

  // complex tap times a decision {Q[1:0], I[1:0]}; subtract negates the result
  function automatic term_t times_decision(input logic [1:0][TAP_WIDTH-1:0] tap,
                                           input logic [1:0][TAP_WIDTH+1:0] tap_triple,
                                           input logic [3:0] decision,
                                           input logic subtract,
                                           input logic present);
    term_t term;
    term.re[0] = product(tap[0], tap_triple[0], decision[1:0], subtract, present);
    term.re[1] = product(tap[1], tap_triple[1], decision[3:2], !subtract, present);
    term.im[0] = product(tap[0], tap_triple[0], decision[3:2], subtract, present);
    term.im[1] = product(tap[1], tap_triple[1], decision[1:0], subtract, present);
    return term;
  endfunction

  function automatic term_pair_t times_decision_pair(input logic [1:0][TAP_WIDTH-1:0] tap,
                                                     input logic [3:0] decision,
                                                     input logic subtract,
                                                     input logic present);
    term_pair_t term;
    term.re[1:0] = product_pair(tap[0], decision[1:0], subtract, present);
    term.re[3:2] = product_pair(tap[1], decision[3:2], !subtract, present);
    term.im[1:0] = product_pair(tap[0], decision[3:2], subtract, present);
    term.im[3:2] = product_pair(tap[1], decision[1:0], subtract, present);
    return term;
  endfunction

endpackage
