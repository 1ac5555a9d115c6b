module lane_tree_first (
  input  logic [28:0][114:0] rows,
  output logic [6:0][114:0]  reduced
);

  logic [19:0][114:0] level1;
  logic [13:0][114:0] level2;
  logic [9:0][114:0]  level3;

  // 29 rows to 20
  for (genvar g = 0; g < 9; g++) begin : g_level1
    lane_csa #(.WIDTH(115)) u_csa (
      .in_a  (rows[3*g]),
      .in_b  (rows[3*g+1]),
      .in_c  (rows[3*g+2]),
      .sum   (level1[2*g]),
      .carry (level1[2*g+1])
    );
  end
  assign level1[18] = rows[27];
  assign level1[19] = rows[28];

  // 20 rows to 14
  for (genvar g = 0; g < 6; g++) begin : g_level2
    lane_csa #(.WIDTH(115)) u_csa (
      .in_a  (level1[3*g]),
      .in_b  (level1[3*g+1]),
      .in_c  (level1[3*g+2]),
      .sum   (level2[2*g]),
      .carry (level2[2*g+1])
    );
  end
  assign level2[12] = level1[18];
  assign level2[13] = level1[19];

  // 14 rows to 10
  for (genvar g = 0; g < 4; g++) begin : g_level3
    lane_csa #(.WIDTH(115)) u_csa (
      .in_a  (level2[3*g]),
      .in_b  (level2[3*g+1]),
      .in_c  (level2[3*g+2]),
      .sum   (level3[2*g]),
      .carry (level3[2*g+1])
    );
  end
  assign level3[8] = level2[12];
  assign level3[9] = level2[13];

  // 10 rows to 7
  for (genvar g = 0; g < 3; g++) begin : g_level4
    lane_csa #(.WIDTH(115)) u_csa (
      .in_a  (level3[3*g]),
      .in_b  (level3[3*g+1]),
      .in_c  (level3[3*g+2]),
      .sum   (reduced[2*g]),
      .carry (reduced[2*g+1])
    );
  end
  assign reduced[6] = level3[9];

endmodule
