module b128_segment_add (
  input  logic [48:0] x,
  input  logic [48:0] y,
  output logic [48:0] sum0,
  output logic [48:0] sum1,
  output logic        carry0,
  output logic        carry1
);

  logic [48:0] generate_bit;
  logic [48:0] propagate_bit;
  logic [6:0][48:0] group_generate;
  logic [6:0][48:0] group_propagate;

  assign generate_bit = x & y;
  assign propagate_bit = x ^ y;

  // sklansky prefix tree
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 6; level++) begin : g_level
    for (genvar i = 0; i < 49; i++) begin : g_bit
      if (((i >> level) & 1) == 1) begin : g_merge
        assign group_generate[level + 1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][((i >> level) << level) - 1]);
        assign group_propagate[level + 1][i] = group_propagate[level][i] & group_propagate[level][((i >> level) << level) - 1];
      end else begin : g_pass
        assign group_generate[level + 1][i] = group_generate[level][i];
        assign group_propagate[level + 1][i] = group_propagate[level][i];
      end
    end
  end

  // both carry-in values from the one tree
  assign sum0 = propagate_bit ^ {group_generate[6][47:0], 1'b0};
  assign sum1 = propagate_bit ^ {group_generate[6][47:0] | group_propagate[6][47:0], 1'b1};
  assign carry0 = group_generate[6][48];
  assign carry1 = group_generate[6][48] | group_propagate[6][48];

endmodule
