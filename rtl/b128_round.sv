module b128_round (
  input  logic [114:0]       window,
  input  logic               sticky,
  input  logic               sign,
  input  logic signed [17:0] exponent,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [127:0]       result,
  output logic [3:0]         flags
);

  localparam logic [2:0] SPECIAL_NAN      = 3'd1;
  localparam logic [2:0] SPECIAL_INVALID  = 3'd2;
  localparam logic [2:0] SPECIAL_INFINITY = 3'd3;
  localparam logic [2:0] SPECIAL_ZERO     = 3'd4;
  localparam logic [2:0] SPECIAL_TINY     = 3'd5;

  localparam logic [1:0] RM_NEAREST = 2'd0;
  localparam logic [1:0] RM_UP      = 2'd2;
  localparam logic [1:0] RM_DOWN    = 2'd3;

  // the count can be one short; at the subnormal limit no left step is taken
  logic middle;
  logic subnormal;
  logic at_limit;

  assign at_limit = exponent == 18'sd1;
  assign middle = window[114];
  assign subnormal = ~window[114] & at_limit;

  logic [112:0] significand;
  logic         round_bit;
  logic         sticky_bit;
  logic signed [17:0] biased;

  always_comb begin
    if (middle | subnormal) begin
      significand = window[114:2];
      round_bit = window[1];
      sticky_bit = sticky | window[0];
      biased = subnormal ? 18'sd0 : exponent;
    end else begin
      significand = window[113:1];
      round_bit = window[0];
      sticky_bit = sticky;
      biased = exponent - 18'sd1;
    end
  end

  // rounding
  logic inexact;
  logic increment;
  logic [126:0] rounded;
  logic overflow;

  assign inexact = round_bit | sticky_bit;

  always_comb begin
    case (rm)
      RM_NEAREST: increment = round_bit & (sticky_bit | significand[0]);
      RM_UP:      increment = ~sign & inexact;
      RM_DOWN:    increment = sign & inexact;
      default:    increment = 1'b0;
    endcase
  end

  assign rounded = {biased[14:0], significand[111:0]} + 127'(increment);
  assign overflow = (biased > 18'sd32766) | (&rounded[126:112]);

  // tininess after rounding: a subnormal that the unbounded rounding carries into the normal range is not tiny
  logic unbounded_increment;
  logic tiny;

  always_comb begin
    case (rm)
      RM_NEAREST: unbounded_increment = window[0] & (sticky | window[1]);
      RM_UP:      unbounded_increment = ~sign & (window[0] | sticky);
      RM_DOWN:    unbounded_increment = sign & (window[0] | sticky);
      default:    unbounded_increment = 1'b0;
    endcase
  end

  assign tiny = subnormal & ~(&window[113:1] & unbounded_increment);

  // overflow goes to infinity or the largest finite value by mode
  logic to_infinity;
  logic exact_zero;

  assign to_infinity = (rm == RM_NEAREST) | ((rm == RM_UP) & ~sign) | ((rm == RM_DOWN) & sign);
  assign exact_zero = ~|window & ~sticky;

  always_comb begin
    case (special)
      SPECIAL_NAN: begin
        result = {1'b0, 15'h7fff, 1'b1, 111'd0};
        flags = 4'b0000;
      end
      SPECIAL_INVALID: begin
        result = {1'b0, 15'h7fff, 1'b1, 111'd0};
        flags = 4'b0001;
      end
      SPECIAL_INFINITY: begin
        result = {special_sign, 15'h7fff, 112'd0};
        flags = 4'b0000;
      end
      SPECIAL_ZERO: begin
        result = {special_sign, 127'd0};
        flags = 4'b0000;
      end
      SPECIAL_TINY: begin
        result = {special_sign, 126'd0, ((rm == RM_UP) & ~special_sign) | ((rm == RM_DOWN) & special_sign)};
        flags = 4'b1100;
      end
      default: begin
        if (exact_zero) begin
          result = {rm == RM_DOWN, 127'd0};
          flags = 4'b0000;
        end else if (overflow) begin
          result = to_infinity ? {sign, 15'h7fff, 112'd0} : {sign, 15'h7ffe, {112{1'b1}}};
          flags = 4'b1010;
        end else begin
          result = {sign, rounded};
          flags = {inexact, tiny & inexact, 2'b00};
        end
      end
    endcase
  end

endmodule
