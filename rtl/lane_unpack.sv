module lane_unpack (
  input  logic [63:0]        op_a,
  input  logic [63:0]        op_b,
  input  logic [63:0]        op_c,
  input  logic               add_off,
  input  logic               fp128,
  output logic [56:0]        multiplicand,
  output logic [56:0]        multiplier,
  output logic [59:0]        addend_partial,
  output logic [2:0]         align_fine,
  output logic [4:0]         align_coarse,
  output logic               addend_anchor,
  output logic               addend_beyond,
  output logic               addend_far,
  output logic [12:0]        base_exponent,
  output logic               product_sign,
  output logic               subtract,
  output logic               special,
  output logic               special_nan,
  output logic               special_sign,
  output logic               invalid
);

  logic        exponent_a_zero;
  logic        exponent_b_zero;
  logic        exponent_c_zero;
  logic        exponent_a_max;
  logic        exponent_b_max;
  logic        exponent_c_max;
  logic        fraction_a_zero;
  logic        fraction_b_zero;
  logic        fraction_c_zero;
  logic [10:0] exponent_a;
  logic [10:0] exponent_b;
  logic [10:0] exponent_c;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic        a_snan;
  logic        b_snan;
  logic        c_snan;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        addend_used;
  logic        any_nan;
  logic        zero_times_inf;
  logic        product_inf;
  logic        inf_minus_inf;
  logic [11:0] exponent_sum;
  logic [13:0] shift_raw;
  logic        shift_negative;
  logic        shift_beyond;
  logic        product_zero;
  logic        addend_absent;
  logic [52:0] addend;

  // operand classes
  assign exponent_a_zero = ~|op_a[62:52];
  assign exponent_b_zero = ~|op_b[62:52];
  assign exponent_c_zero = ~|op_c[62:52];
  assign exponent_a_max = &op_a[62:52];
  assign exponent_b_max = &op_b[62:52];
  assign exponent_c_max = &op_c[62:52];
  assign fraction_a_zero = ~|op_a[51:0];
  assign fraction_b_zero = ~|op_b[51:0];
  assign fraction_c_zero = ~|op_c[51:0];

  assign a_nan = exponent_a_max & ~fraction_a_zero;
  assign b_nan = exponent_b_max & ~fraction_b_zero;
  assign c_nan = exponent_c_max & ~fraction_c_zero & addend_used;
  assign a_snan = a_nan & ~op_a[51];
  assign b_snan = b_nan & ~op_b[51];
  assign c_snan = c_nan & ~op_c[51];
  assign a_inf = exponent_a_max & fraction_a_zero;
  assign b_inf = exponent_b_max & fraction_b_zero;
  assign c_inf = exponent_c_max & fraction_c_zero & addend_used;
  assign a_zero = exponent_a_zero & fraction_a_zero;
  assign b_zero = exponent_b_zero & fraction_b_zero;
  assign c_zero = exponent_c_zero & fraction_c_zero;

  // special results
  assign addend_used = ~add_off;
  assign any_nan = a_nan | b_nan | c_nan;
  assign zero_times_inf = (a_inf & b_zero) | (a_zero & b_inf);
  assign product_inf = (a_inf | b_inf) & ~a_nan & ~b_nan & ~zero_times_inf;
  assign inf_minus_inf = product_inf & c_inf & (product_sign ^ op_c[63]);
  assign special_nan = any_nan | zero_times_inf | inf_minus_inf;
  assign special = special_nan | product_inf | c_inf;
  assign special_sign = product_inf ? product_sign : op_c[63];
  assign invalid = a_snan | b_snan | c_snan | zero_times_inf | (inf_minus_inf & ~any_nan);

  // significands
  assign product_sign = op_a[63] ^ op_b[63];
  assign subtract = addend_used & ~fp128 & (product_sign ^ op_c[63]);
  assign multiplicand = fp128 ? op_a[56:0] : {4'b0, ~exponent_a_zero, op_a[51:0]};
  assign multiplier = fp128 ? op_b[56:0] : {4'b0, ~exponent_b_zero, op_b[51:0]};
  assign addend = (addend_used & ~fp128) ? {~exponent_c_zero, op_c[51:0]} : 53'b0;

  // subnormal exponents count as 1
  assign exponent_a = {op_a[62:53], op_a[52] | exponent_a_zero};
  assign exponent_b = {op_b[62:53], op_b[52] | exponent_b_zero};
  assign exponent_c = {op_c[62:53], op_c[52] | exponent_c_zero};

  // the addend starts 56 bits above the product's lowest bit, so the right shift is
  // ea + eb - ec + 56 with unbiased exponents
  assign exponent_sum = {1'b0, exponent_a} + {1'b0, exponent_b};
  assign shift_raw = {2'b0, exponent_sum} - {3'b0, exponent_c} - 14'd967;
  assign shift_negative = shift_raw[13];
  assign shift_beyond = ~shift_negative & (shift_raw[12:0] > 13'd163);
  assign addend_absent = ~addend_used | fp128 | c_zero;
  assign product_zero = a_zero | b_zero;
  assign addend_anchor = ~addend_absent & (product_zero | shift_negative);

  // the first three shift steps are taken here on the early low bits of the difference,
  // and the steps by multiples of 8 and the out-of-range cases in E4
  // without an addend the shift is held at zero, so that the unused c never reaches the sum
  assign align_fine = (fp128 | ~addend_used) ? 3'b0 : shift_raw[2:0];
  assign align_coarse = (fp128 | ~addend_used) ? 5'b0 : shift_raw[7:3];
  assign addend_partial = {addend, 7'b0} >> align_fine;
  assign addend_beyond = shift_beyond;
  assign addend_far = shift_beyond & ~addend_anchor & ~addend_absent;

  // biased weight of window bit 0
  assign base_exponent = addend_anchor ? ({2'b0, exponent_c} - 13'd162) : ({1'b0, exponent_sum} - 13'd1129);

endmodule
