module b128_merge (
  input  logic               core_clk,
  input  logic [113:0]       pp0,
  input  logic [113:0]       pp1,
  input  logic [113:0]       pp2,
  input  logic [111:0]       pp3,
  input  logic [342:0]       addend,
  input  logic               addend_sticky,
  input  logic               subtract,
  input  logic               product_sign,
  input  logic               squash,
  input  logic               product_sticky,
  input  logic signed [17:0] top_exponent,
  input  logic               limit_valid,
  input  logic [8:0]         limit_position,
  input  logic [1:0]         rm,
  input  logic               special_sign,
  input  logic [2:0]         special,
  output logic [342:0]       sum0_q,
  output logic [342:0]       sum1_q,
  output logic [5:0]         carry0_q,
  output logic [5:0]         carry1_q,
  output logic [341:0]       leading_q,
  output logic               addend_sticky_q,
  output logic               subtract_q,
  output logic               product_sign_q,
  output logic               product_sticky_q,
  output logic signed [17:0] top_exponent_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  // partial products by weight, window bit 2 is product bit 0
  logic [225:0] outer;
  logic [342:0] term_outer;
  logic [342:0] term_low;
  logic [342:0] term_high;

  assign outer = {pp3, pp0} & {226{~squash}};
  assign term_outer = {115'd0, outer, 2'd0};
  assign term_low = {170'd0, pp1, 59'd0};
  assign term_high = {170'd0, pp2, 59'd0};

  // 4:2 compression as two carry-save rows, the squashed term in the second
  logic [342:0] sum_first;
  logic [342:0] carry_first;
  logic [342:0] sum_second;
  logic [342:0] carry_second;

  assign sum_first = term_low ^ term_high ^ addend;
  assign carry_first = {(term_low[341:0] & term_high[341:0]) | (term_low[341:0] & addend[341:0]) | (term_high[341:0] & addend[341:0]), 1'b0};
  assign sum_second = sum_first ^ carry_first ^ term_outer;
  assign carry_second = {(sum_first[341:0] & carry_first[341:0]) | (sum_first[341:0] & term_outer[341:0]) | (carry_first[341:0] & term_outer[341:0]), 1'b0};

  // seven segments, each for carry-in 0 and 1
  logic [342:0] sum0;
  logic [342:0] sum1;
  logic [6:0]   carry0;
  logic [6:0]   carry1;

  for (genvar k = 0; k < 7; k++) begin : g_segment
    b128_segment_add u_segment (
      .x      (sum_second[49 * k +: 49]),
      .y      (carry_second[49 * k +: 49]),
      .sum0   (sum0[49 * k +: 49]),
      .sum1   (sum1[49 * k +: 49]),
      .carry0 (carry0[k]),
      .carry1 (carry1[k])
    );
  end

  // leading-digit string, with the subnormal limit marked
  logic [342:0] indicator;
  logic [341:0] limit_mark;
  logic [341:0] leading;

  b128_lza u_lza (
    .x         (sum_second),
    .y         (carry_second),
    .indicator (indicator)
  );

  always_comb begin
    for (int i = 0; i < 342; i++) begin
      limit_mark[i] = limit_valid & (limit_position == 9'(i));
    end
  end

  assign leading = {indicator[342] | indicator[341], indicator[340:0]} | limit_mark;

  always_ff @(posedge core_clk) begin
    sum0_q           <= sum0;
    sum1_q           <= sum1;
    carry0_q         <= carry0[5:0];
    carry1_q         <= carry1[5:0];
    leading_q        <= leading;
    addend_sticky_q  <= addend_sticky;
    subtract_q       <= subtract;
    product_sign_q   <= product_sign;
    product_sticky_q <= product_sticky;
    top_exponent_q   <= top_exponent;
    rm_q             <= rm;
    special_q        <= special;
    special_sign_q   <= special_sign;
  end

endmodule
