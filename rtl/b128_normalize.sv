module b128_normalize (
  input  logic               core_clk,
  input  logic [341:0]       magnitude,
  input  logic [8:0]         count,
  input  logic               sign,
  input  logic               sticky,
  input  logic signed [17:0] top_exponent,
  input  logic [1:0]         rm,
  input  logic [2:0]         special,
  input  logic               special_sign,
  output logic [114:0]       window_q,
  output logic               sticky_q,
  output logic               sign_q,
  output logic signed [17:0] exponent_q,
  output logic [1:0]         rm_q,
  output logic [2:0]         special_q,
  output logic               special_sign_q
);

  // the anticipated count leaves the leading one on bit 341 or 340
  logic [341:0] shifted;
  logic [226:0] below_window;
  logic         lost;

  assign shifted = magnitude << count;

  // sticky of the bits shifted below the kept window, taken before the shift
  always_comb begin
    for (int j = 0; j < 227; j++) begin
      below_window[j] = count <= 9'(226 - j);
    end
  end

  assign lost = |(magnitude[226:0] & below_window);

  always_ff @(posedge core_clk) begin
    window_q       <= shifted[341:227];
    sticky_q       <= sticky | lost;
    sign_q         <= sign;
    exponent_q     <= top_exponent - $signed({9'd0, count});
    rm_q           <= rm;
    special_q      <= special;
    special_sign_q <= special_sign;
  end

endmodule
