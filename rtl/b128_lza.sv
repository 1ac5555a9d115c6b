module b128_lza (
  input  logic [342:0] x,
  input  logic [342:0] y,
  output logic [342:0] indicator
);

  logic [343:0] differ;
  logic [342:0] both_one;
  logic [342:0] both_zero;
  logic [342:0] one_below;
  logic [342:0] zero_below;

  assign differ = {1'b0, x ^ y};
  assign both_one = x & y;
  assign both_zero = ~(x | y);

  // beyond the last bit counts as a zero digit
  assign one_below = {both_one[341:0], 1'b0};
  assign zero_below = {both_zero[341:0], 1'b1};

  // leading-digit indicator for a sum of either sign, one position high at most
  assign indicator = (differ[343:1] & ((both_one & ~zero_below) | (both_zero & ~one_below)))
                   | (~differ[343:1] & ((both_zero & ~zero_below) | (both_one & ~one_below)));

endmodule
