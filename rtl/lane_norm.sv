module lane_norm (
  input  logic [162:0] magnitude,
  input  logic [7:0]   coarse_shift,
  input  logic [1:0]   fine_limit,
  input  logic [12:0]  exponent_in,
  input  logic         sticky_in,
  output logic [52:0]  significand,
  output logic         round_bit,
  output logic         next_bit,
  output logic         sticky,
  output logic [12:0]  exponent
);

  logic [162:0] coarse;
  logic [1:0]   leading;
  logic [1:0]   fine;
  logic [162:0] normalized;

  assign coarse = magnitude << coarse_shift;

  // correction for the anticipation error
  assign leading = coarse[162] ? 2'd0 : (coarse[161] ? 2'd1 : 2'd2);
  assign fine = (leading > fine_limit) ? fine_limit : leading;
  assign normalized = coarse << fine;

  assign significand = normalized[162:110];
  assign round_bit = normalized[109];
  assign next_bit = normalized[108];
  assign sticky = (|normalized[107:0]) | sticky_in;
  assign exponent = exponent_in - {11'b0, fine};

endmodule
