module lane_round (
  input  logic [52:0] significand,
  input  logic        round_bit,
  input  logic        next_bit,
  input  logic        sticky,
  input  logic [12:0] exponent,
  input  logic        sign,
  input  logic [1:0]  rounding_mode,
  input  logic        subtract,
  input  logic        product_sign,
  input  logic        special,
  input  logic        special_nan,
  input  logic        special_sign,
  input  logic        invalid,
  output logic [63:0] result,
  output logic [3:0]  flags
);

  localparam logic [1:0] RNE = 2'd0;
  localparam logic [1:0] RTZ = 2'd1;
  localparam logic [1:0] RUP = 2'd2;
  localparam logic [1:0] RDN = 2'd3;

  logic        hidden;
  logic        tail;
  logic        increment;
  logic        increment_unbounded;
  logic [62:0] rounded;
  logic        exponent_high;
  logic        overflow;
  logic        inexact;
  logic        tiny;
  logic        underflow;
  logic        exact_zero;
  logic        zero_sign;
  logic        overflow_to_inf;
  logic [63:0] overflow_value;
  logic [63:0] special_value;

  assign hidden = significand[52];
  assign tail = next_bit | sticky;

  // rounding at the target precision
  always_comb begin
    case (rounding_mode)
      RNE:     increment = round_bit & (tail | significand[0]);
      RTZ:     increment = 1'b0;
      RUP:     increment = ~sign & (round_bit | tail);
      default: increment = sign & (round_bit | tail);
    endcase
  end

  assign rounded = {(hidden ? exponent[10:0] : 11'd0), significand[51:0]} + {62'b0, increment};

  // tininess after rounding, where a result just below the normal range is not tiny if
  // rounding it to 53 bits with unbounded exponent carries it up to the smallest normal
  always_comb begin
    case (rounding_mode)
      RNE:     increment_unbounded = next_bit & (sticky | round_bit);
      RTZ:     increment_unbounded = 1'b0;
      RUP:     increment_unbounded = ~sign & (next_bit | sticky);
      default: increment_unbounded = sign & (next_bit | sticky);
    endcase
  end
  assign tiny = ~hidden & ~(&significand[51:0] & round_bit & increment_unbounded);

  assign exponent_high = ~exponent[12] & (exponent[11] | &exponent[10:0]);
  // overflow is decided beside the increment, not from its carry
  assign overflow = hidden & (exponent_high | ((exponent[11:0] == 12'd2046) & (&significand[51:0]) & increment));
  assign inexact = round_bit | tail | overflow;
  assign underflow = tiny & inexact;

  assign exact_zero = ~|significand & ~round_bit & ~tail;
  assign zero_sign = subtract ? (rounding_mode == RDN) : product_sign;

  assign overflow_to_inf = (rounding_mode == RNE) | ((rounding_mode == RUP) & ~sign) | ((rounding_mode == RDN) & sign);
  assign overflow_value = overflow_to_inf ? {sign, 11'h7ff, 52'b0} : {sign, 11'h7fe, {52{1'b1}}};
  assign special_value = special_nan ? 64'h7ff8_0000_0000_0000 : {special_sign, 11'h7ff, 52'b0};

  // pack
  always_comb begin
    if (special) begin
      result = special_value;
      flags = {3'b000, invalid};
    end else if (overflow) begin
      result = overflow_value;
      flags = 4'b1010;
    end else begin
      result = {exact_zero ? zero_sign : sign, rounded};
      flags = {inexact, underflow, 1'b0, 1'b0};
    end
  end

endmodule
