module pipe_feed (
  input  logic             valid,
  input  logic [7:0]       negate_a,
  input  logic [7:0]       negate_c,
  input  logic [7:0]       add_only,
  input  logic [7:0]       fmt,
  input  logic [7:0]       lane_mask,
  input  logic [7:0]       lane_disabled,
  input  logic [511:0]     src_a,
  input  logic [511:0]     src_b,
  input  logic [511:0]     src_c,
  input  logic [7:0]       mem_a,
  input  logic [7:0]       mem_b,
  input  logic [7:0]       mem_c,
  input  logic [511:0]     mem_data,
  output logic [7:0]       lane_valid,
  output logic [7:0]       lane_fp128,
  output logic [7:0][63:0] lane_a,
  output logic [7:0][63:0] lane_b,
  output logic [7:0][63:0] lane_c,
  output logic             wide_valid,
  output logic [127:0]     wide_a,
  output logic [127:0]     wide_b,
  output logic [127:0]     wide_c,
  output logic [7:0]       narrow_active,
  output logic             disabled_hit
);

  localparam logic [63:0] ONE_BINARY64 = 64'h3FF0_0000_0000_0000;
  localparam logic [127:0] ONE_BINARY128 = {16'h3FFF, 112'd0};

  logic [511:0]     operand_a;
  logic [511:0]     operand_b;
  logic [511:0]     operand_c;
  logic [7:0][63:0] narrow_a;
  logic [7:0][63:0] narrow_b;
  logic [7:0][63:0] narrow_c;
  logic [112:0]     significand_a;
  logic [112:0]     significand_b;
  logic [56:0]      a_low;
  logic [56:0]      a_high;
  logic [56:0]      b_low;
  logic [56:0]      b_high;

  // operand source, column by column
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      operand_a[64*k +: 64] = mem_a[k] ? mem_data[64*k +: 64] : src_a[64*k +: 64];
      operand_b[64*k +: 64] = mem_b[k] ? mem_data[64*k +: 64] : src_b[64*k +: 64];
      operand_c[64*k +: 64] = mem_c[k] ? mem_data[64*k +: 64] : src_c[64*k +: 64];
    end
  end

  // binary64 operands
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      narrow_a[k] = {operand_a[64*k + 63] ^ negate_a[k], operand_a[64*k +: 63]};
      narrow_b[k] = add_only[k] ? ONE_BINARY64 : operand_b[64*k +: 64];
      narrow_c[k] = {operand_c[64*k + 63] ^ negate_c[k], operand_c[64*k +: 63]};
    end
  end

  // binary128 operands, from columns 0 and 1
  assign wide_a = {operand_a[127] ^ negate_a[1], operand_a[126:0]};
  assign wide_b[127:64] = add_only[1] ? ONE_BINARY128[127:64] : operand_b[127:64];
  assign wide_b[63:0] = add_only[0] ? ONE_BINARY128[63:0] : operand_b[63:0];
  assign wide_c = {operand_c[127] ^ negate_c[1], operand_c[126:0]};

  // significand halves, hidden bit from a nonzero exponent
  assign significand_a = {wide_a[126:112] != 15'd0, wide_a[111:0]};
  assign significand_b = {wide_b[126:112] != 15'd0, wide_b[111:0]};
  assign a_low = significand_a[56:0];
  assign a_high = {1'b0, significand_a[112:57]};
  assign b_low = significand_b[56:0];
  assign b_high = {1'b0, significand_b[112:57]};

  // lane operands
  assign lane_a[0] = fmt[0] ? {7'd0, a_low} : narrow_a[0];
  assign lane_b[0] = fmt[0] ? {7'd0, b_low} : narrow_b[0];
  assign lane_a[1] = fmt[1] ? {7'd0, a_low} : narrow_a[1];
  assign lane_b[1] = fmt[1] ? {7'd0, b_high} : narrow_b[1];
  assign lane_a[2] = fmt[2] ? {7'd0, a_high} : narrow_a[2];
  assign lane_b[2] = fmt[2] ? {7'd0, b_low} : narrow_b[2];
  assign lane_a[3] = fmt[3] ? {7'd0, a_high} : narrow_a[3];
  assign lane_b[3] = fmt[3] ? {7'd0, b_high} : narrow_b[3];
  assign lane_a[7:4] = narrow_a[7:4];
  assign lane_b[7:4] = narrow_b[7:4];
  assign lane_c = narrow_c;

  // lane and back end valids
  assign narrow_active = {8{valid}} & ~fmt & lane_mask & ~lane_disabled;
  assign wide_valid = valid & fmt[0] & lane_mask[0] & (lane_disabled[3:0] == 4'd0);
  assign lane_valid[3:0] = narrow_active[3:0] | {4{wide_valid}};
  assign lane_valid[7:4] = narrow_active[7:4];
  assign lane_fp128[3:0] = fmt[3:0];
  assign lane_fp128[7:4] = 4'd0;

  // status event: the op names a disabled lane
  assign disabled_hit = valid & (fmt[0] ? lane_mask[0] & (lane_disabled[3:0] != 4'd0) : (lane_mask & lane_disabled) != 8'd0);

endmodule
