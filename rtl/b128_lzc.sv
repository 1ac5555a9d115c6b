module b128_lzc (
  input  logic [341:0] value,
  output logic [8:0]   count
);

  // a marker bit after the last position makes an all-zero value count 342
  logic [511:0] padded;

  assign padded = {value, 1'b1, 169'd0};

  logic       found [10][512];
  logic [8:0] zeros [10][512];

  for (genvar n = 0; n < 512; n++) begin : g_leaf
    assign found[0][n] = padded[n];
    assign zeros[0][n] = 9'd0;
  end

  // node n of a level covers its children 2n+1 (upper) and 2n (lower)
  for (genvar level = 1; level < 10; level++) begin : g_level
    for (genvar n = 0; n < (512 >> level); n++) begin : g_node
      assign found[level][n] = found[level - 1][2 * n + 1] | found[level - 1][2 * n];
      assign zeros[level][n] = found[level - 1][2 * n + 1] ? zeros[level - 1][2 * n + 1] : (zeros[level - 1][2 * n] | 9'(1 << (level - 1)));
    end
    for (genvar n = 512 >> level; n < 512; n++) begin : g_unused
      assign found[level][n] = 1'b0;
      assign zeros[level][n] = 9'd0;
    end
  end

  assign count = zeros[9][0];

endmodule
