module lane_lza (
  input  logic [164:0] in_a,
  input  logic [164:0] in_b,
  output logic [163:0] indicator
);

  logic [164:0] propagate;
  logic [164:0] generate_bit;
  logic [164:0] kill;
  logic [163:0] kill_below;
  logic [163:0] generate_below;

  assign propagate = in_a ^ in_b;
  assign generate_bit = in_a & in_b;
  assign kill = ~in_a & ~in_b;

  // carry-in is zero, so the bit below bit 0 kills
  assign kill_below = {kill[162:0], 1'b1};
  assign generate_below = {generate_bit[162:0], 1'b0};

  assign indicator = (propagate[164:1] & ((generate_bit[163:0] & ~kill_below) | (kill[163:0] & ~generate_below)))
                   | (~propagate[164:1] & ((kill[163:0] & ~kill_below) | (generate_bit[163:0] & ~generate_below)));

endmodule
