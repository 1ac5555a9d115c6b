module fma_lane (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  input  logic         in_fp128,
  input  logic [1:0]   in_rm,
  input  logic         in_add_off,
  input  logic [63:0]  in_a,
  input  logic [63:0]  in_b,
  input  logic [63:0]  in_c,
  output logic [63:0]  out_data,
  output logic [3:0]   out_flags,
  output logic [113:0] pp_data,
  input  logic         fill_in_valid,
  input  logic [255:0] fill_in_data,
  input  logic [31:0]  fill_in_ecc,
  output logic         fill_out_valid,
  output logic [255:0] fill_out_data,
  output logic [31:0]  fill_out_ecc
);

  logic gclk;
  logic clock_enable;
  logic [7:2] stage_valid;
  logic [7:4] stage_narrow;
  logic clock_e2;
  logic clock_e3;
  logic clock_e4;
  logic clock_e5;
  logic clock_e5_narrow;
  logic clock_e6;
  logic clock_e7;
  logic clock_e8;

  // E2 operands
  logic [63:0] op_a_e2;
  logic [63:0] op_b_e2;
  logic [63:0] op_c_e2;
  logic [1:0]  rm_e2;
  logic        add_off_e2;
  logic        fp128_e2;
  logic        fp128_e3;

  // E3 combinational
  logic [56:0]        multiplicand;
  logic [56:0]        multiplier;
  logic [59:0]        addend_partial;
  logic [2:0]         align_fine;
  logic [4:0]         align_coarse;
  logic               addend_anchor;
  logic               addend_beyond;
  logic               addend_far;
  logic [12:0]        base_exponent;
  logic               product_sign;
  logic               subtract;
  logic               special;
  logic               special_nan;
  logic               special_sign;
  logic               invalid;
  logic [28:0][114:0] booth_rows;
  logic [6:0][114:0]  first_rows;

  // E3 registers
  logic [86:0]  tree0_e3;
  logic [71:0]  tree1_e3;
  logic [86:0]  tree2_e3;
  logic [68:0]  tree3_e3;
  logic [73:0]  tree4_e3;
  logic [67:0]  tree5_e3;
  logic [58:0]  tree6_e3;
  logic [59:0]  addend_e3;
  logic [2:0]   align_fine_e3;
  logic [4:0]   align_coarse_e3;
  logic         anchor_e3;
  logic         beyond_e3;
  logic         far_e3;
  logic [12:0]  base_e3;
  logic         product_sign_e3;
  logic         subtract_e3;
  logic [1:0]   rm_e3;
  logic [3:0]   special_e3;

  // E4
  logic [6:0][114:0] tree_rows;
  logic [162:0]      addend_window;
  logic              addend_sticky;
  logic [164:0]      carry_save_sum;
  logic [164:0]      carry_save_carry;
  logic [13:0]       limit_wide;
  logic [164:0]      sum_e4;
  logic [164:3]      carry_e4;
  logic              sticky_e4;
  logic [12:0]       top_exponent_e4;
  logic [7:0]        limit_e4;
  logic              product_sign_e4;
  logic              subtract_e4;
  logic [1:0]        rm_e4;
  logic [3:0]        special_e4;

  // E5
  logic [163:0] indicator;
  logic [164:0] sum_e5;
  logic [163:0] indicator_e5;
  logic         sticky_e5;
  logic [12:0]  top_exponent_e5;
  logic [7:0]   limit_e5;
  logic [8:0]   limit_plus_one_e5;
  logic [8:0]   limit_plus_two_e5;
  logic         product_sign_e5;
  logic         subtract_e5;
  logic [1:0]   rm_e5;
  logic [3:0]   special_e5;

  // E6
  logic [162:0] magnitude;
  logic         result_sign;
  logic [7:0]   coarse_shift;
  logic [1:0]   fine_limit;
  logic [162:0] magnitude_e6;
  logic [7:0]   coarse_shift_e6;
  logic [1:0]   fine_limit_e6;
  logic [12:0]  top_exponent_e6;
  logic         sign_e6;
  logic         sticky_e6;
  logic         product_sign_e6;
  logic         subtract_e6;
  logic [1:0]   rm_e6;
  logic [3:0]   special_e6;

  // E7
  logic [52:0] significand;
  logic        round_bit;
  logic        next_bit;
  logic        sticky;
  logic [12:0] normal_exponent;
  logic [52:0] significand_e7;
  logic        round_e7;
  logic        next_e7;
  logic        sticky_e7;
  logic [12:0] exponent_e7;
  logic        sign_e7;
  logic        product_sign_e7;
  logic        subtract_e7;
  logic [1:0]  rm_e7;
  logic [3:0]  special_e7;

  // E8
  logic [63:0] result;
  logic [3:0]  result_flags;

  assign scan_out = 4'b0;

  // datapath clock gate
  assign clock_enable = in_valid | (|stage_valid) | ~core_rst_sync_n;

  clk_gate u_clk_gate (
    .clk     (core_clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    if (!core_rst_sync_n) begin
      stage_valid <= '0;
      stage_narrow <= '0;
    end else begin
      stage_valid <= {stage_valid[6:2], in_valid};
      stage_narrow <= {stage_narrow[6:4], stage_valid[3] & ~fp128_e3};
    end
  end

  // stage clock gates
  // Each stage loads only when the stage ahead of it holds an op, and the stages that only
  // a binary64 result needs (the E5 side registers to E8) skip binary128 ops, whose lane
  // part ends in the E5 sum. Reset opens every gate, so that each register is flushed. The
  // gates sit beside the lane's gate on the port clock rather than behind it, since a stage
  // that loads implies an op in flight, and a second gate in series would add its delay to
  // the tile's clock latency.
  clk_gate u_clk_gate_e2 (.clk(core_clk), .enable(in_valid | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e2));
  clk_gate u_clk_gate_e3 (.clk(core_clk), .enable(stage_valid[2] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e3));
  clk_gate u_clk_gate_e4 (.clk(core_clk), .enable(stage_valid[3] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e4));
  clk_gate u_clk_gate_e5 (.clk(core_clk), .enable(stage_valid[4] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e5));
  clk_gate u_clk_gate_e5_narrow (.clk(core_clk), .enable(stage_narrow[4] | ~core_rst_sync_n), .scan_en(scan_en),
                                 .gclk(clock_e5_narrow));
  clk_gate u_clk_gate_e6 (.clk(core_clk), .enable(stage_narrow[5] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e6));
  clk_gate u_clk_gate_e7 (.clk(core_clk), .enable(stage_narrow[6] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e7));
  clk_gate u_clk_gate_e8 (.clk(core_clk), .enable(stage_narrow[7] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e8));

  // E2 input register
  always_ff @(posedge clock_e2) begin
    op_a_e2 <= in_a;
    op_b_e2 <= in_b;
    op_c_e2 <= in_c;
    rm_e2 <= in_rm;
    add_off_e2 <= in_add_off;
    fp128_e2 <= in_fp128;
  end

  // E3 booth recoding, first compression, exponent difference, first alignment steps
  lane_unpack u_unpack (
    .op_a           (op_a_e2),
    .op_b           (op_b_e2),
    .op_c           (op_c_e2),
    .add_off        (add_off_e2),
    .fp128          (fp128_e2),
    .multiplicand   (multiplicand),
    .multiplier     (multiplier),
    .addend_partial (addend_partial),
    .align_fine     (align_fine),
    .align_coarse   (align_coarse),
    .addend_anchor  (addend_anchor),
    .addend_beyond  (addend_beyond),
    .addend_far     (addend_far),
    .base_exponent  (base_exponent),
    .product_sign   (product_sign),
    .subtract       (subtract),
    .special        (special),
    .special_nan    (special_nan),
    .special_sign   (special_sign),
    .invalid        (invalid)
  );

  lane_booth u_booth (
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .rows         (booth_rows)
  );

  lane_tree_first u_tree_first (
    .rows    (booth_rows),
    .reduced (first_rows)
  );

  // only the bits that can toggle are registered, since each row's lowest bit is followed
  // by a constant zero and four rows carry a constant one, which E4 puts back
  always_ff @(posedge clock_e3) begin
    tree0_e3 <= first_rows[0][86:0];
    tree1_e3 <= {first_rows[1][76:6], first_rows[1][4]};
    tree2_e3 <= {first_rows[2][104:19], first_rows[2][17]};
    tree3_e3 <= {first_rows[3][95:28], first_rows[3][26]};
    tree4_e3 <= {first_rows[4][112:40], first_rows[4][38]};
    tree5_e3 <= {first_rows[5][113:47], first_rows[5][45]};
    tree6_e3 <= {first_rows[6][113:56], first_rows[6][54]};
    addend_e3 <= addend_partial;
    align_fine_e3 <= align_fine;
    align_coarse_e3 <= align_coarse;
    anchor_e3 <= addend_anchor;
    beyond_e3 <= addend_beyond;
    far_e3 <= addend_far;
    base_e3 <= base_exponent;
    product_sign_e3 <= product_sign;
    subtract_e3 <= subtract;
    rm_e3 <= rm_e2;
    special_e3 <= {special, special_nan, special_sign, invalid};
    fp128_e3 <= fp128_e2;
  end

  // E4 alignment by multiples of 8, compression to carry-save, 3:2 with the addend
  always_comb begin
    tree_rows = '0;
    tree_rows[0][86:0] = tree0_e3;
    tree_rows[0][87] = 1'b1;
    tree_rows[1][76:6] = tree1_e3[71:1];
    tree_rows[1][4] = tree1_e3[0];
    tree_rows[2][104:19] = tree2_e3[86:1];
    tree_rows[2][17] = tree2_e3[0];
    tree_rows[2][105] = 1'b1;
    tree_rows[3][95:28] = tree3_e3[68:1];
    tree_rows[3][26] = tree3_e3[0];
    tree_rows[4][112:40] = tree4_e3[73:1];
    tree_rows[4][38] = tree4_e3[0];
    tree_rows[4][113] = 1'b1;
    tree_rows[5][113:47] = tree5_e3[67:1];
    tree_rows[5][45] = tree5_e3[0];
    tree_rows[6][113:56] = tree6_e3[58:1];
    tree_rows[6][54] = tree6_e3[0];
    tree_rows[6][114] = 1'b1;
  end

  lane_align u_align (
    .partial (addend_e3),
    .fine    (align_fine_e3),
    .coarse  (align_coarse_e3),
    .anchor  (anchor_e3),
    .beyond  (beyond_e3),
    .far     (far_e3),
    .window  (addend_window),
    .sticky  (addend_sticky)
  );

  lane_tree_final u_tree_final (
    .rows   (tree_rows),
    .addend ({subtract_e3, subtract_e3, addend_window ^ {163{subtract_e3}}}),
    .sum    (carry_save_sum),
    .carry  (carry_save_carry)
  );

  assign limit_wide = {base_e3[12], base_e3} + 14'd161;

  always_ff @(posedge clock_e4) begin
    sum_e4 <= carry_save_sum;
    carry_e4 <= carry_save_carry[164:3];
    sticky_e4 <= addend_sticky;
    top_exponent_e4 <= base_e3 + 13'd162;
    limit_e4 <= limit_wide[13] ? 8'd0 : ((|limit_wide[12:8]) ? 8'd255 : limit_wide[7:0]);
    product_sign_e4 <= product_sign_e3;
    subtract_e4 <= subtract_e3;
    rm_e4 <= rm_e3;
    special_e4 <= special_e3;
  end

  // E5 two-path add and leading-zero anticipation
  lane_lza u_lza (
    .in_a      (sum_e4),
    .in_b      ({carry_e4, 3'b0}),
    .indicator (indicator)
  );

  always_ff @(posedge clock_e5) begin
    sum_e5 <= sum_e4 + {carry_e4, 3'b0};
  end

  always_ff @(posedge clock_e5_narrow) begin
    indicator_e5 <= indicator;
    sticky_e5 <= sticky_e4;
    top_exponent_e5 <= top_exponent_e4;
    limit_e5 <= limit_e4;
    limit_plus_one_e5 <= {1'b0, limit_e4} + 9'd1;
    limit_plus_two_e5 <= {1'b0, limit_e4} + 9'd2;
    product_sign_e5 <= product_sign_e4;
    subtract_e5 <= subtract_e4;
    rm_e5 <= rm_e4;
    special_e5 <= special_e4;
  end

  // the low product half and the partial product share the E5 sum register
  assign pp_data = sum_e5[115:2];

  // E6 add select, normalization amount
  lane_select u_select (
    .sum            (sum_e5),
    .indicator      (indicator_e5),
    .subtract       (subtract_e5),
    .sticky         (sticky_e5),
    .product_sign   (product_sign_e5),
    .shift_limit    (limit_e5),
    .limit_plus_one (limit_plus_one_e5),
    .limit_plus_two (limit_plus_two_e5),
    .magnitude      (magnitude),
    .sign           (result_sign),
    .coarse_shift   (coarse_shift),
    .fine_limit     (fine_limit)
  );

  always_ff @(posedge clock_e6) begin
    magnitude_e6 <= magnitude;
    coarse_shift_e6 <= coarse_shift;
    fine_limit_e6 <= fine_limit;
    top_exponent_e6 <= top_exponent_e5;
    sign_e6 <= result_sign;
    sticky_e6 <= sticky_e5;
    product_sign_e6 <= product_sign_e5;
    subtract_e6 <= subtract_e5;
    rm_e6 <= rm_e5;
    special_e6 <= special_e5;
  end

  // E7 normalization shift and correction
  lane_norm u_norm (
    .magnitude    (magnitude_e6),
    .coarse_shift (coarse_shift_e6),
    .fine_limit   (fine_limit_e6),
    .top_exponent (top_exponent_e6),
    .sticky_in    (sticky_e6),
    .significand  (significand),
    .round_bit    (round_bit),
    .next_bit     (next_bit),
    .sticky       (sticky),
    .exponent     (normal_exponent)
  );

  always_ff @(posedge clock_e7) begin
    significand_e7 <= significand;
    round_e7 <= round_bit;
    next_e7 <= next_bit;
    sticky_e7 <= sticky;
    exponent_e7 <= normal_exponent;
    sign_e7 <= sign_e6;
    product_sign_e7 <= product_sign_e6;
    subtract_e7 <= subtract_e6;
    rm_e7 <= rm_e6;
    special_e7 <= special_e6;
  end

  // E8 round, flags, pack
  lane_round u_round (
    .significand   (significand_e7),
    .round_bit     (round_e7),
    .next_bit      (next_e7),
    .sticky        (sticky_e7),
    .exponent      (exponent_e7),
    .sign          (sign_e7),
    .rounding_mode (rm_e7),
    .subtract      (subtract_e7),
    .product_sign  (product_sign_e7),
    .special       (special_e7[3]),
    .special_nan   (special_e7[2]),
    .special_sign  (special_e7[1]),
    .invalid       (special_e7[0]),
    .result        (result),
    .flags         (result_flags)
  );

  always_ff @(posedge clock_e8) begin
    out_data <= result;
    out_flags <= result_flags;
  end

  // fill bus, on the ungated clock
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      fill_out_valid <= 1'b0;
    end else begin
      fill_out_valid <= fill_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fill_out_data <= fill_in_data;
    fill_out_ecc <= fill_in_ecc;
  end

endmodule
