module b128_classify (
  input  logic               core_clk,
  input  logic [127:0]       a,
  input  logic [127:0]       b,
  input  logic [127:0]       c,
  input  logic [1:0]         rm,
  input  logic               add_off,
  output logic [112:0]       addend_q,
  output logic [8:0]         addend_floor_q,
  output logic [8:0]         shift_q,
  output logic               subtract_q,
  output logic               product_sign_q,
  output logic               squash_q,
  output logic               product_sticky_q,
  output logic signed [17:0] top_exponent_q,
  output logic               limit_valid_q,
  output logic [8:0]         limit_position_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  localparam logic [2:0] SPECIAL_NONE     = 3'd0;
  localparam logic [2:0] SPECIAL_NAN      = 3'd1;
  localparam logic [2:0] SPECIAL_INVALID  = 3'd2;
  localparam logic [2:0] SPECIAL_INFINITY = 3'd3;
  localparam logic [2:0] SPECIAL_ZERO     = 3'd4;
  localparam logic [2:0] SPECIAL_TINY     = 3'd5;

  // fields
  logic [14:0] exponent_a;
  logic [14:0] exponent_b;
  logic [14:0] exponent_c;
  logic        fraction_a_zero;
  logic        fraction_b_zero;
  logic        fraction_c_zero;
  logic        exponent_a_zero;
  logic        exponent_b_zero;
  logic        exponent_c_zero;
  logic        exponent_a_max;
  logic        exponent_b_max;
  logic        exponent_c_max;

  assign exponent_a = a[126:112];
  assign exponent_b = b[126:112];
  assign exponent_c = c[126:112];
  assign fraction_a_zero = ~|a[111:0];
  assign fraction_b_zero = ~|b[111:0];
  assign fraction_c_zero = ~|c[111:0];
  assign exponent_a_zero = ~|exponent_a;
  assign exponent_b_zero = ~|exponent_b;
  assign exponent_c_zero = ~|exponent_c;
  assign exponent_a_max = &exponent_a;
  assign exponent_b_max = &exponent_b;
  assign exponent_c_max = &exponent_c;

  // operand classes
  logic nan_a;
  logic nan_b;
  logic nan_c;
  logic signaling_a;
  logic signaling_b;
  logic signaling_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;
  logic zero_a;
  logic zero_b;
  logic zero_c;

  assign nan_a = exponent_a_max & ~fraction_a_zero;
  assign nan_b = exponent_b_max & ~fraction_b_zero;
  assign nan_c = exponent_c_max & ~fraction_c_zero;
  assign signaling_a = nan_a & ~a[111];
  assign signaling_b = nan_b & ~b[111];
  assign signaling_c = nan_c & ~c[111];
  assign infinite_a = exponent_a_max & fraction_a_zero;
  assign infinite_b = exponent_b_max & fraction_b_zero;
  assign infinite_c = exponent_c_max & fraction_c_zero;
  assign zero_a = exponent_a_zero & fraction_a_zero;
  assign zero_b = exponent_b_zero & fraction_b_zero;
  assign zero_c = exponent_c_zero & fraction_c_zero;

  logic product_sign;
  logic addend_sign;
  logic use_c;
  logic product_zero;
  logic addend_zero;
  logic product_infinite;
  logic addend_infinite;
  logic any_nan;
  logic invalid;

  assign product_sign = a[127] ^ b[127];
  assign addend_sign = c[127];
  assign use_c = ~add_off;
  assign product_zero = zero_a | zero_b;
  assign addend_zero = add_off | zero_c;
  assign product_infinite = infinite_a | infinite_b;
  assign addend_infinite = use_c & infinite_c;
  assign any_nan = nan_a | nan_b | (use_c & nan_c);

  // invalid: signaling input, zero times infinity, opposite infinities
  assign invalid = signaling_a
                 | signaling_b
                 | (use_c & signaling_c)
                 | (zero_a & infinite_b)
                 | (infinite_a & zero_b)
                 | (product_infinite & ~nan_a & ~nan_b & addend_infinite & (product_sign ^ addend_sign));

  // exponents, a subnormal taken as 1
  logic [14:0] effective_a;
  logic [14:0] effective_b;
  logic [14:0] effective_c;
  logic [15:0] product_exponent;
  logic signed [17:0] shift_raw;
  logic signed [17:0] product_top;

  assign effective_a = {exponent_a[14:1], exponent_a[0] | exponent_a_zero};
  assign effective_b = {exponent_b[14:1], exponent_b[0] | exponent_b_zero};
  assign effective_c = {exponent_c[14:1], exponent_c[0] | exponent_c_zero};
  assign product_exponent = effective_a + effective_b;

  // the addend starts at window bits 341:229 and moves right by shift_raw
  assign shift_raw = $signed({2'b00, product_exponent}) - $signed({3'b000, effective_c}) - 18'sd16268;
  assign product_top = $signed({2'b00, product_exponent}) - 18'sd16268;

  // a product far below the addend, or a zero product, drops its outer terms;
  // the middle terms stay in the sum, wholly below the rounding point
  logic squash;
  logic shift_saturate;
  logic [8:0] shift;

  assign squash = ~addend_zero & (product_zero | shift_raw[17]);
  assign shift_saturate = addend_zero | (shift_raw > 18'sd342);
  always_comb begin
    if (squash) begin
      shift = 9'd0;
    end else if (shift_saturate) begin
      shift = 9'd342;
    end else begin
      shift = shift_raw[8:0];
    end
  end

  // biased exponent of window bit 341 and the subnormal limit of the count,
  // both ways ahead of the squash decision
  logic signed [17:0] top_exponent;
  logic [15:0] product_position;
  logic [14:0] addend_position;
  logic limit_valid;
  logic [8:0] limit_position;

  assign top_exponent = squash ? $signed({3'b000, effective_c}) : product_top;
  assign product_position = 16'd16610 - product_exponent;
  assign addend_position = 15'd342 - effective_c;
  assign limit_valid = squash ? (effective_c < 15'd343) : ((product_exponent > 16'd16268) & (product_exponent < 16'd16611));
  assign limit_position = squash ? addend_position[8:0] : product_position[8:0];

  // trailing zeros of the addend place its sticky tail for the aligner
  logic [112:0] addend;
  logic [6:0] trailing;

  assign addend = {~exponent_c_zero, c[111:0]} & {113{~addend_zero}};

  always_comb begin
    trailing = 7'd113;
    for (int i = 112; i >= 0; i--) begin
      if (addend[i]) begin
        trailing = 7'(i);
      end
    end
  end

  // results that bypass the datapath
  logic [2:0] special;
  logic special_sign;

  always_comb begin
    special = SPECIAL_NONE;
    special_sign = product_sign;
    if (invalid) begin
      special = SPECIAL_INVALID;
    end else if (any_nan) begin
      special = SPECIAL_NAN;
    end else if (product_infinite) begin
      special = SPECIAL_INFINITY;
    end else if (addend_infinite) begin
      special = SPECIAL_INFINITY;
      special_sign = addend_sign;
    end else if (product_zero & addend_zero) begin
      special = SPECIAL_ZERO;
      if (use_c & (product_sign ^ addend_sign)) begin
        special_sign = rm == 2'd3;
      end
    end else if (addend_zero & (top_exponent < 18'sd1)) begin
      special = SPECIAL_TINY;
    end
  end

  always_ff @(posedge core_clk) begin
    addend_q         <= addend;
    addend_floor_q   <= 9'd229 + 9'(trailing);
    shift_q          <= shift;
    subtract_q       <= (product_sign ^ addend_sign) & ~addend_zero;
    product_sign_q   <= product_sign;
    squash_q         <= squash;
    product_sticky_q <= squash & ~product_zero;
    top_exponent_q   <= top_exponent;
    limit_valid_q    <= limit_valid;
    limit_position_q <= limit_position;
    rm_q             <= rm;
    special_q        <= special;
    special_sign_q   <= special_sign;
  end

endmodule
