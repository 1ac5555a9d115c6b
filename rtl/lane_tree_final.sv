module lane_tree_final (
  input  logic [6:0][114:0] rows,
  input  logic [164:0]      addend,
  output logic [164:0]      sum,
  output logic [164:0]      carry
);

  logic [4:0][114:0] level5;
  logic [3:0][114:0] level6;
  logic [2:0][114:0] level7;
  logic [1:0][114:0] level8;
  logic              product_borrow;
  logic [164:0]      product_sum;
  logic [164:0]      product_carry;

  // 7 rows to 5
  for (genvar g = 0; g < 2; g++) begin : g_level5
    lane_csa #(.WIDTH(115)) u_csa (
      .in_a  (rows[3*g]),
      .in_b  (rows[3*g+1]),
      .in_c  (rows[3*g+2]),
      .sum   (level5[2*g]),
      .carry (level5[2*g+1])
    );
  end
  assign level5[4] = rows[6];

  // 5 rows to 4
  lane_csa #(.WIDTH(115)) u_csa_level6 (
    .in_a  (level5[0]),
    .in_b  (level5[1]),
    .in_c  (level5[2]),
    .sum   (level6[0]),
    .carry (level6[1])
  );
  assign level6[2] = level5[3];
  assign level6[3] = level5[4];

  // 4 rows to 3
  lane_csa #(.WIDTH(115)) u_csa_level7 (
    .in_a  (level6[0]),
    .in_b  (level6[1]),
    .in_c  (level6[2]),
    .sum   (level7[0]),
    .carry (level7[1])
  );
  assign level7[2] = level6[3];

  // 3 rows to 2
  lane_csa #(.WIDTH(115)) u_csa_level8 (
    .in_a  (level7[0]),
    .in_b  (level7[1]),
    .in_c  (level7[2]),
    .sum   (level8[0]),
    .carry (level8[1])
  );

  // the product is below 2^114, so bit 114 of the modular sum is zero and the carry into it
  // is the XOR of the two bit-114 inputs. Taken as the sign of the carry row, it makes the
  // pair an exact signed sum, which the leading-zero anticipation relies on.
  assign product_borrow = level8[0][114] ^ level8[1][114];
  assign product_sum = {49'b0, level8[0][113:0], 2'b0};
  assign product_carry = {{49{product_borrow}}, level8[1][113:0], 2'b0};

  lane_csa #(.WIDTH(165)) u_csa_addend (
    .in_a  (product_sum),
    .in_b  (product_carry),
    .in_c  (addend),
    .sum   (sum),
    .carry (carry)
  );

endmodule
