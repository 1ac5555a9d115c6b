module b128_select (
  input  logic               core_clk,
  input  logic [342:0]       sum0,
  input  logic [342:0]       sum1,
  input  logic [5:0]         carry0,
  input  logic [5:0]         carry1,
  input  logic [341:0]       leading,
  input  logic               addend_sticky,
  input  logic               subtract,
  input  logic               product_sign,
  input  logic               product_sticky,
  input  logic signed [17:0] top_exponent,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [341:0]       magnitude_q,
  output logic [8:0]         count_q,
  output logic               sign_q,
  output logic               sticky_q,
  output logic signed [17:0] top_exponent_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  // segment carries for the whole sum plus 0 and plus 1
  logic [6:0] carry_in0;
  logic [6:0] carry_in1;

  assign carry_in0[0] = 1'b0;
  assign carry_in1[0] = 1'b1;

  for (genvar k = 0; k < 6; k++) begin : g_carry
    assign carry_in0[k + 1] = carry_in0[k] ? carry1[k] : carry0[k];
    assign carry_in1[k + 1] = carry_in1[k] ? carry1[k] : carry0[k];
  end

  // magnitude without recomplement: S1, or S0 when the addend left a sticky
  // tail; a negative sum is ~S0, or ~S1 after a squash, which only moves bits
  // below the rounding point
  logic negative;
  logic use_sum1;
  logic [6:0] segment_carry;
  logic [342:0] selected;
  logic [341:0] magnitude;

  assign negative = subtract & (carry_in0[6] ? sum1[342] : sum0[342]);
  assign use_sum1 = subtract & (negative ? product_sticky : ~addend_sticky);
  assign segment_carry = use_sum1 ? carry_in1 : carry_in0;

  for (genvar k = 0; k < 7; k++) begin : g_select
    assign selected[49 * k +: 49] = segment_carry[k] ? sum1[49 * k +: 49] : sum0[49 * k +: 49];
  end

  assign magnitude = selected[341:0] ^ {342{negative}};

  // leading-zero count of the anticipated string
  logic [8:0] count;

  b128_lzc u_lzc (
    .value (leading),
    .count (count)
  );

  always_ff @(posedge core_clk) begin
    magnitude_q    <= magnitude;
    count_q        <= count;
    sign_q         <= product_sign ^ negative;
    sticky_q       <= addend_sticky | product_sticky;
    top_exponent_q <= top_exponent;
    rm_q           <= rm;
    special_q      <= special;
    special_sign_q <= special_sign;
  end

endmodule
