module select_miter (
  input logic [164:0] sum,
  input logic [161:0] carry,
  input logic         subtract,
  input logic         sticky,
  input logic [12:0]  base_exponent,
  input logic         product_sign,
  input logic [1:0]   rounding_mode,
  input logic [3:0]   special
);

  logic [163:0] indicator;
  logic [164:0] total;
  logic [164:0] total_plus_one;
  logic [13:0]  limit_wide;
  logic [7:0]   limit;
  logic [12:0]  top_exponent;
  logic [63:0]  result [2];
  logic [3:0]   flags [2];

  // E5 inputs as the lane forms them from its E4 registers
  lane_lza u_lza (
    .in_a      (sum),
    .in_b      ({carry, 3'b0}),
    .indicator (indicator)
  );

  assign total = sum + {carry, 3'b0};
  assign total_plus_one = total + 165'd1;
  assign limit_wide = {base_exponent[12], base_exponent} + 14'd161;
  assign limit = limit_wide[13] ? 8'd0 : ((|limit_wide[12:8]) ? 8'd255 : limit_wide[7:0]);
  assign top_exponent = base_exponent + 13'd162;

  // original and mutant, each through normalization and rounding
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [162:0] magnitude;
    logic         sign;
    logic [7:0]   coarse_shift;
    logic [1:0]   fine_limit;
    logic [52:0]  significand;
    logic         round_bit;
    logic         next_bit;
    logic         sticky_out;
    logic [12:0]  exponent;

    if (copy == 0) begin : g_original
      lane_select u_select (
        .sum            (total),
        .indicator      (indicator),
        .subtract       (subtract),
        .sticky         (sticky),
        .product_sign   (product_sign),
        .shift_limit    (limit),
        .limit_plus_one ({1'b0, limit} + 9'd1),
        .limit_plus_two ({1'b0, limit} + 9'd2),
        .magnitude      (magnitude),
        .sign           (sign),
        .coarse_shift   (coarse_shift),
        .fine_limit     (fine_limit)
      );
    end else begin : g_mutant
      lane_select_mutant u_select (
        .sum            (total),
        .indicator      (indicator),
        .subtract       (subtract),
        .sticky         (sticky),
        .product_sign   (product_sign),
        .shift_limit    (limit),
        .limit_plus_one ({1'b0, limit} + 9'd1),
        .limit_plus_two ({1'b0, limit} + 9'd2),
        .magnitude      (magnitude),
        .sign           (sign),
        .coarse_shift   (coarse_shift),
        .fine_limit     (fine_limit)
      );
    end

    lane_norm u_norm (
      .magnitude    (magnitude),
      .coarse_shift (coarse_shift),
      .fine_limit   (fine_limit),
      .top_exponent (top_exponent),
      .sticky_in    (sticky),
      .significand  (significand),
      .round_bit    (round_bit),
      .next_bit     (next_bit),
      .sticky       (sticky_out),
      .exponent     (exponent)
    );

    lane_round u_round (
      .significand   (significand),
      .round_bit     (round_bit),
      .next_bit      (next_bit),
      .sticky        (sticky_out),
      .exponent      (exponent),
      .sign          (sign),
      .rounding_mode (rounding_mode),
      .subtract      (subtract),
      .product_sign  (product_sign),
      .special       (special[3]),
      .special_nan   (special[2]),
      .special_sign  (special[1]),
      .invalid       (special[0]),
      .result        (result[copy]),
      .flags         (flags[copy])
    );
  end

  // The product (below 2^116 in the window) and the aligned addend (below 2^163) are both
  // positive, so a sum stays below 2^163 and a difference, taken here one short, lies within
  // +-2^163. The testbench asserts the same bounds on every op at E5 (fma_lane_window).
  always_comb begin
    if (subtract) begin
      assume (total_plus_one[164] == total_plus_one[163]);
    end else begin
      assume (total[164:163] == 2'b00);
    end
    assert (result[0] == result[1] && flags[0] == flags[1]);
  end

endmodule
