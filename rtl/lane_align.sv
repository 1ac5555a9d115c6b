module lane_align (
  input  logic [52:0]  addend,
  input  logic [7:0]   shift,
  input  logic         absent,
  input  logic         anchor,
  input  logic         beyond,
  output logic [162:0] window,
  output logic [52:0]  below,
  output logic         far
);

  logic [215:0] shifted;

  // the shifter takes the raw difference so that its first stages start on the early low
  // bits of the exponent adder, and the out-of-range cases are applied behind it
  assign shifted = {addend, 163'b0} >> shift;

  always_comb begin
    if (absent) begin
      window = '0;
      below = '0;
    end else if (anchor) begin
      window = {addend, 110'b0};
      below = '0;
    end else if (beyond) begin
      window = '0;
      below = '0;
    end else begin
      window = shifted[215:53];
      below = shifted[52:0];
    end
  end

  // a nonzero addend entirely below the window
  assign far = ~absent & ~anchor & beyond;

endmodule
