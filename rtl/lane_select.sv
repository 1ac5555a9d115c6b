module lane_select (
  input  logic [164:0] sum,
  input  logic [163:0] indicator,
  input  logic         subtract,
  input  logic         sticky,
  input  logic         product_sign,
  input  logic [7:0]   shift_limit,
  input  logic [8:0]   limit_plus_one,
  input  logic [8:0]   limit_plus_two,
  output logic [162:0] magnitude,
  output logic         sign,
  output logic [7:0]   coarse_shift,
  output logic [1:0]   fine_limit
);

  logic [164:0] ones_below;
  logic [164:0] sum_plus_one;
  logic         negative;
  logic [7:0]   anticipated;
  logic         anticipated_small;
  logic         at_limit;
  logic         one_below_limit;

  // increment by a parallel prefix of trailing ones
  always_comb begin
    ones_below = {sum[163:0], 1'b1};
    for (int distance = 1; distance < 165; distance = distance * 2) begin
      ones_below = ones_below & ((ones_below << distance) | ((165'd1 << distance) - 165'd1));
    end
  end

  assign sum_plus_one = sum ^ ones_below;
  assign negative = subtract & sum_plus_one[164];
  assign sign = product_sign ^ negative;

  // magnitude without recomplement, where a negative sum is inverted and a positive
  // difference takes the +1 unless alignment dropped addend bits
  always_comb begin
    if (negative) begin
      magnitude = ~sum[162:0];
    end else if (subtract & ~sticky) begin
      magnitude = sum_plus_one[162:0];
    end else begin
      magnitude = sum[162:0];
    end
  end

  // the anticipated count is up to two above the true one
  lane_lzc #(.WIDTH(164), .COUNT_WIDTH(8)) u_lzc (
    .value (indicator),
    .count (anticipated)
  );

  // the coarse shift is two less than the anticipated count, capped by the subnormal limit,
  // and is compared with the limit plus one and plus two, which arrive early
  assign anticipated_small = anticipated < 8'd2;
  assign at_limit = anticipated_small ? (shift_limit == 8'd0) : ({1'b0, anticipated} >= limit_plus_two);
  assign one_below_limit = anticipated_small ? (shift_limit <= 8'd1) : ({1'b0, anticipated} >= limit_plus_one);

  always_comb begin
    if (at_limit) begin
      coarse_shift = shift_limit;
      fine_limit = 2'd0;
    end else if (anticipated_small) begin
      coarse_shift = 8'd0;
      fine_limit = one_below_limit ? 2'd1 : 2'd2;
    end else begin
      coarse_shift = anticipated - 8'd2;
      fine_limit = one_below_limit ? 2'd1 : 2'd2;
    end
  end

endmodule
