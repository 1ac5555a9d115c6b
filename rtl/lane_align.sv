module lane_align (
  input  logic [59:0]  partial,
  input  logic [2:0]   fine,
  input  logic [4:0]   coarse,
  input  logic         anchor,
  input  logic         beyond,
  input  logic         far,
  output logic [162:0] window,
  output logic         sticky
);

  logic [215:0] shifted;
  logic [59:0]  restored;
  logic [7:0]   ones_up_to;
  logic         dropped;

  assign shifted = {partial, 156'b0} >> {coarse, 3'b0};

  // an anchored addend sits unshifted at the top, so the first steps are undone
  assign restored = partial << fine;

  always_comb begin
    if (anchor) begin
      window = {restored[59:7], 110'b0};
    end else if (beyond) begin
      window = '0;
    end else begin
      window = shifted[215:53];
    end
  end

  // Bits of the partial addend below bit 8 * (coarse - 13) + 1 leave the window, so sticky
  // is taken from prefix ORs at multiples of 8 rather than from the shifter output.
  for (genvar k = 0; k < 8; k++) begin : g_prefix
    assign ones_up_to[k] = |partial[8*k:0];
  end

  always_comb begin
    if (anchor | beyond | (coarse < 5'd13)) begin
      dropped = 1'b0;
    end else begin
      dropped = ones_up_to[coarse[2:0] - 3'd5];
    end
  end

  assign sticky = far | dropped;

endmodule
