module lane_align (
  input  logic [52:0]  addend,
  input  logic [7:0]   shift,
  input  logic         subtract,
  output logic [162:0] window,
  output logic [52:0]  below
);

  logic [215:0] shifted;

  assign shifted = {addend, 163'b0} >> shift;
  assign window = shifted[215:53] ^ {163{subtract}};
  assign below = shifted[52:0];

endmodule
