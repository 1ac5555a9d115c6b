module lane_norm (
  input  logic [162:0] magnitude,
  input  logic [7:0]   coarse_shift,
  input  logic [1:0]   fine_limit,
  input  logic [12:0]  top_exponent,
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
  logic         below_two;
  logic         below_one;
  logic         below_none;
  logic [12:0]  exponent_none;
  logic [12:0]  exponent_less_one;
  logic [12:0]  exponent_less_two;

  assign coarse = magnitude << coarse_shift;

  // correction for the anticipation error
  assign leading = coarse[162] ? 2'd0 : (coarse[161] ? 2'd1 : 2'd2);
  assign fine = (leading > fine_limit) ? fine_limit : leading;
  assign normalized = coarse << fine;

  assign significand = normalized[162:110];
  assign round_bit = normalized[109];
  assign next_bit = normalized[108];

  // sticky and exponent for each correction, chosen after it, to keep the second shift off these paths
  assign below_two = (|coarse[105:0]) | sticky_in;
  assign below_one = below_two | coarse[106];
  assign below_none = below_one | coarse[107];
  assign exponent_none = top_exponent - {5'b0, coarse_shift};
  assign exponent_less_one = top_exponent - {5'b0, coarse_shift} - 13'd1;
  assign exponent_less_two = top_exponent - {5'b0, coarse_shift} - 13'd2;

  always_comb begin
    case (fine)
      2'd0: begin
        sticky = below_none;
        exponent = exponent_none;
      end
      2'd1: begin
        sticky = below_one;
        exponent = exponent_less_one;
      end
      default: begin
        sticky = below_two;
        exponent = exponent_less_two;
      end
    endcase
  end

endmodule
