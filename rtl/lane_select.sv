module lane_select (
  input  logic [164:0] sum,
  input  logic [163:0] indicator,
  input  logic         subtract,
  input  logic         sticky,
  input  logic         product_sign,
  input  logic [12:0]  top_exponent,
  input  logic [7:0]   shift_limit,
  output logic [162:0] magnitude,
  output logic         sign,
  output logic [7:0]   coarse_shift,
  output logic [1:0]   fine_limit,
  output logic [12:0]  exponent
);

  logic [164:0] sum_plus_one;
  logic         negative;
  logic [7:0]   anticipated;
  logic [7:0]   anticipated_low;
  logic [7:0]   headroom;

  // magnitude without recomplement: the negative case takes the inverse of the sum,
  // a positive difference needs the +1 unless alignment dropped addend bits
  assign sum_plus_one = sum + 165'd1;
  assign negative = subtract & sum_plus_one[164];
  assign sign = product_sign ^ negative;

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

  assign anticipated_low = (anticipated > 8'd2) ? anticipated - 8'd2 : 8'd0;
  assign coarse_shift = (anticipated_low > shift_limit) ? shift_limit : anticipated_low;
  assign headroom = shift_limit - coarse_shift;
  assign fine_limit = (headroom > 8'd2) ? 2'd2 : headroom[1:0];
  assign exponent = top_exponent - {5'b0, coarse_shift};

endmodule
