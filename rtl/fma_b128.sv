module fma_b128 (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [1:0]   in_rm,
  input  logic         in_add_off,
  input  logic [127:0] in_a,
  input  logic [127:0] in_b,
  input  logic [127:0] in_c,
  input  logic [113:0] pp0,
  input  logic [113:0] pp1,
  input  logic [113:0] pp2,
  input  logic [113:0] pp3,
  output logic [127:0] out_data,
  output logic [3:0]   out_flags
);

  logic [127:0] a_e2;
  logic [127:0] b_e2;
  logic [127:0] c_e2;
  logic [1:0]   rm_e2;
  logic         add_off_e2;

  // E2 operand capture, held between binary128 ops to keep the datapath quiet
  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      a_e2       <= in_a;
      b_e2       <= in_b;
      c_e2       <= in_c;
      rm_e2      <= in_rm;
      add_off_e2 <= in_add_off;
    end
  end

  // stage clock gates
  // A stage loads only when the stage ahead of it holds a binary128 op. Reset opens every
  // gate, so that each register is flushed.
  logic [7:2] wide_stage;
  logic       clock_e3;
  logic       clock_e4;
  logic       clock_e6;
  logic       clock_e7;
  logic       clock_e8;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      wide_stage <= '0;
    end else begin
      wide_stage <= {wide_stage[6:2], in_valid};
    end
  end

  clk_gate u_clk_gate_e3 (.clk(core_clk), .enable(wide_stage[2] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e3));
  clk_gate u_clk_gate_e4 (.clk(core_clk), .enable(wide_stage[3] | wide_stage[4] | ~core_rst_sync_n), .scan_en(scan_en),
                          .gclk(clock_e4));
  clk_gate u_clk_gate_e6 (.clk(core_clk), .enable(wide_stage[5] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e6));
  clk_gate u_clk_gate_e7 (.clk(core_clk), .enable(wide_stage[6] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e7));
  clk_gate u_clk_gate_e8 (.clk(core_clk), .enable(wide_stage[7] | ~core_rst_sync_n), .scan_en(scan_en), .gclk(clock_e8));

  logic [112:0] addend_e3;
  logic [8:0]   addend_floor_e3;
  logic [8:0]   shift_e3;
  logic         subtract_e3;
  logic         product_sign_e3;
  logic         squash_e3;
  logic         product_sticky_e3;
  logic signed [17:0] top_exponent_e3;
  logic         limit_valid_e3;
  logic [8:0]   limit_position_e3;
  logic [1:0]   rm_e3;
  logic [2:0]   special_e3;
  logic         special_sign_e3;

  b128_classify u_classify (
    .core_clk          (clock_e3),
    .a                 (a_e2),
    .b                 (b_e2),
    .c                 (c_e2),
    .rm                (rm_e2),
    .add_off           (add_off_e2),
    .addend_q          (addend_e3),
    .addend_floor_q    (addend_floor_e3),
    .shift_q           (shift_e3),
    .subtract_q        (subtract_e3),
    .product_sign_q    (product_sign_e3),
    .squash_q          (squash_e3),
    .product_sticky_q  (product_sticky_e3),
    .top_exponent_q    (top_exponent_e3),
    .limit_valid_q     (limit_valid_e3),
    .limit_position_q  (limit_position_e3),
    .rm_q              (rm_e3),
    .special_q         (special_e3),
    .special_sign_q    (special_sign_e3)
  );

  logic [342:0] addend_e5;
  logic         addend_sticky_e5;
  logic         subtract_e5;
  logic         product_sign_e5;
  logic         squash_e5;
  logic         product_sticky_e5;
  logic signed [17:0] top_exponent_e5;
  logic         limit_valid_e5;
  logic [8:0]   limit_position_e5;
  logic [1:0]   rm_e5;
  logic [2:0]   special_e5;
  logic         special_sign_e5;

  b128_align u_align (
    .core_clk          (clock_e4),
    .addend            (addend_e3),
    .addend_floor      (addend_floor_e3),
    .shift             (shift_e3),
    .subtract          (subtract_e3),
    .product_sign      (product_sign_e3),
    .squash            (squash_e3),
    .product_sticky    (product_sticky_e3),
    .top_exponent      (top_exponent_e3),
    .limit_valid       (limit_valid_e3),
    .limit_position    (limit_position_e3),
    .rm                (rm_e3),
    .special           (special_e3),
    .special_sign      (special_sign_e3),
    .addend_q          (addend_e5),
    .addend_sticky_q   (addend_sticky_e5),
    .subtract_q        (subtract_e5),
    .product_sign_q    (product_sign_e5),
    .squash_q          (squash_e5),
    .product_sticky_q  (product_sticky_e5),
    .top_exponent_q    (top_exponent_e5),
    .limit_valid_q     (limit_valid_e5),
    .limit_position_q  (limit_position_e5),
    .rm_q              (rm_e5),
    .special_q         (special_e5),
    .special_sign_q    (special_sign_e5)
  );

  logic [342:0] sum0_e6;
  logic [342:0] sum1_e6;
  logic [5:0]   carry0_e6;
  logic [5:0]   carry1_e6;
  logic [341:0] leading_e6;
  logic         addend_sticky_e6;
  logic         subtract_e6;
  logic         product_sign_e6;
  logic         product_sticky_e6;
  logic signed [17:0] top_exponent_e6;
  logic [1:0]   rm_e6;
  logic [2:0]   special_e6;
  logic         special_sign_e6;

  b128_merge u_merge (
    .core_clk          (clock_e6),
    .pp0               (pp0),
    .pp1               (pp1),
    .pp2               (pp2),
    .pp3               (pp3[111:0]),
    .addend            (addend_e5),
    .addend_sticky     (addend_sticky_e5),
    .subtract          (subtract_e5),
    .product_sign      (product_sign_e5),
    .squash            (squash_e5),
    .product_sticky    (product_sticky_e5),
    .top_exponent      (top_exponent_e5),
    .limit_valid       (limit_valid_e5),
    .limit_position    (limit_position_e5),
    .rm                (rm_e5),
    .special           (special_e5),
    .special_sign      (special_sign_e5),
    .sum0_q            (sum0_e6),
    .sum1_q            (sum1_e6),
    .carry0_q          (carry0_e6),
    .carry1_q          (carry1_e6),
    .leading_q         (leading_e6),
    .addend_sticky_q   (addend_sticky_e6),
    .subtract_q        (subtract_e6),
    .product_sign_q    (product_sign_e6),
    .product_sticky_q  (product_sticky_e6),
    .top_exponent_q    (top_exponent_e6),
    .rm_q              (rm_e6),
    .special_q         (special_e6),
    .special_sign_q    (special_sign_e6)
  );

  logic [341:0] magnitude_e7;
  logic [8:0]   count_e7;
  logic         sign_e7;
  logic         sticky_e7;
  logic signed [17:0] top_exponent_e7;
  logic [1:0]   rm_e7;
  logic [2:0]   special_e7;
  logic         special_sign_e7;

  b128_select u_select (
    .core_clk          (clock_e7),
    .sum0              (sum0_e6),
    .sum1              (sum1_e6),
    .carry0            (carry0_e6),
    .carry1            (carry1_e6),
    .leading           (leading_e6),
    .addend_sticky     (addend_sticky_e6),
    .subtract          (subtract_e6),
    .product_sign      (product_sign_e6),
    .product_sticky    (product_sticky_e6),
    .top_exponent      (top_exponent_e6),
    .rm                (rm_e6),
    .special           (special_e6),
    .special_sign      (special_sign_e6),
    .magnitude_q       (magnitude_e7),
    .count_q           (count_e7),
    .sign_q            (sign_e7),
    .sticky_q          (sticky_e7),
    .top_exponent_q    (top_exponent_e7),
    .rm_q              (rm_e7),
    .special_q         (special_e7),
    .special_sign_q    (special_sign_e7)
  );

  logic [114:0] window_e8;
  logic         sticky_e8;
  logic         sign_e8;
  logic signed [17:0] exponent_e8;
  logic [1:0]   rm_e8;
  logic [2:0]   special_e8;
  logic         special_sign_e8;

  b128_normalize u_normalize (
    .core_clk          (clock_e8),
    .magnitude         (magnitude_e7),
    .count             (count_e7),
    .sign              (sign_e7),
    .sticky            (sticky_e7),
    .top_exponent      (top_exponent_e7),
    .rm                (rm_e7),
    .special           (special_e7),
    .special_sign      (special_sign_e7),
    .window_q          (window_e8),
    .sticky_q          (sticky_e8),
    .sign_q            (sign_e8),
    .exponent_q        (exponent_e8),
    .rm_q              (rm_e8),
    .special_q         (special_e8),
    .special_sign_q    (special_sign_e8)
  );

  b128_round u_round (
    .window            (window_e8),
    .sticky            (sticky_e8),
    .sign              (sign_e8),
    .exponent          (exponent_e8),
    .rm                (rm_e8),
    .special           (special_e8),
    .special_sign      (special_sign_e8),
    .result            (out_data),
    .flags             (out_flags)
  );

endmodule
