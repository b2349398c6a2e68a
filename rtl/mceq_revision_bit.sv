// One bit of the revision register, held by its own pair of tie cells
module mceq_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both ties stay in the netlist and are placed side by side, so that the
  // bit changes by moving one connection in metal. Synthesis keeps them
  // (dont_touch), and the read logic takes the tie's net, not the constant.
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  assign value = VALUE ? high : low;

endmodule
