module b128_align (
  input  logic               core_clk,
  input  logic [112:0]       addend,
  input  logic [8:0]         addend_floor,
  input  logic [8:0]         shift,
  input  logic               subtract,
  input  logic               product_sign,
  input  logic               squash,
  input  logic               product_sticky,
  input  logic signed [17:0] top_exponent,
  input  logic               limit_valid,
  input  logic [8:0]         limit_position,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [342:0]       addend_q,
  output logic               addend_sticky_q,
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

  // alignment over the window; a shift past the lowest set bit leaves a sticky tail
  logic [454:0] extended;
  logic [341:0] aligned;
  logic         sticky;

  assign extended = {addend, 342'd0} >> shift;
  assign aligned = extended[454:113];
  assign sticky = shift > addend_floor;

  // E4: the addend is inverted here for an effective subtraction
  logic [342:0]       addend_e4;
  logic               addend_sticky_e4;
  logic               subtract_e4;
  logic               product_sign_e4;
  logic               squash_e4;
  logic               product_sticky_e4;
  logic signed [17:0] top_exponent_e4;
  logic               limit_valid_e4;
  logic [8:0]         limit_position_e4;
  logic [1:0]         rm_e4;
  logic [2:0]         special_e4;
  logic               special_sign_e4;

  always_ff @(posedge core_clk) begin
    addend_e4         <= {subtract, aligned ^ {342{subtract}}};
    addend_sticky_e4  <= sticky;
    subtract_e4       <= subtract;
    product_sign_e4   <= product_sign;
    squash_e4         <= squash;
    product_sticky_e4 <= product_sticky;
    top_exponent_e4   <= top_exponent;
    limit_valid_e4    <= limit_valid;
    limit_position_e4 <= limit_position;
    rm_e4             <= rm;
    special_e4        <= special;
    special_sign_e4   <= special_sign;
  end

  // E5: held while the lanes resolve their products
  always_ff @(posedge core_clk) begin
    addend_q         <= addend_e4;
    addend_sticky_q  <= addend_sticky_e4;
    subtract_q       <= subtract_e4;
    product_sign_q   <= product_sign_e4;
    squash_q         <= squash_e4;
    product_sticky_q <= product_sticky_e4;
    top_exponent_q   <= top_exponent_e4;
    limit_valid_q    <= limit_valid_e4;
    limit_position_q <= limit_position_e4;
    rm_q             <= rm_e4;
    special_q        <= special_e4;
    special_sign_q   <= special_sign_e4;
  end

endmodule
