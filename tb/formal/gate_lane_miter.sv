// the datapath stand-ins of both copies behave as one function
`define SAME_FUNCTION(path) \
  if (original.path.arguments == mutant.path.arguments) assume (original.path.values == mutant.path.values);

`define SAME(name) (original.name == mutant.name)

module gate_lane_miter (
  input  logic                core_clk,
  input  logic                core_rst_sync_n,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  input  logic [1:0]          in_valid,
  input  logic [1:0]          in_fp128,
  input  logic [1:0][1:0]     in_rm,
  input  logic [1:0]          in_add_off,
  input  logic [1:0][63:0]    in_a,
  input  logic [1:0][63:0]    in_b,
  input  logic [1:0][63:0]    in_c,
  input  logic [1:0]          fill_in_valid,
  input  logic [1:0][255:0]   fill_in_data,
  input  logic [1:0][31:0]    fill_in_ecc
);

  logic [1:0][3:0]   scan_out;
  logic [1:0][63:0]  out_data;
  logic [1:0][3:0]   out_flags;
  logic [1:0][113:0] pp_data;
  logic [1:0]        fill_out_valid;
  logic [1:0][255:0] fill_out_data;
  logic [1:0][31:0]  fill_out_ecc;

  fma_lane original (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out[0]),
    .in_valid        (in_valid[0]),
    .in_fp128        (in_fp128[0]),
    .in_rm           (in_rm[0]),
    .in_add_off      (in_add_off[0]),
    .in_a            (in_a[0]),
    .in_b            (in_b[0]),
    .in_c            (in_c[0]),
    .out_data        (out_data[0]),
    .out_flags       (out_flags[0]),
    .pp_data         (pp_data[0]),
    .fill_in_valid   (fill_in_valid[0]),
    .fill_in_data    (fill_in_data[0]),
    .fill_in_ecc     (fill_in_ecc[0]),
    .fill_out_valid  (fill_out_valid[0]),
    .fill_out_data   (fill_out_data[0]),
    .fill_out_ecc    (fill_out_ecc[0])
  );

  fma_lane_mutant mutant (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out[1]),
    .in_valid        (in_valid[1]),
    .in_fp128        (in_fp128[1]),
    .in_rm           (in_rm[1]),
    .in_add_off      (in_add_off[1]),
    .in_a            (in_a[1]),
    .in_b            (in_b[1]),
    .in_c            (in_c[1]),
    .out_data        (out_data[1]),
    .out_flags       (out_flags[1]),
    .pp_data         (pp_data[1]),
    .fill_in_valid   (fill_in_valid[1]),
    .fill_in_data    (fill_in_data[1]),
    .fill_in_ecc     (fill_in_ecc[1]),
    .fill_out_valid  (fill_out_valid[1]),
    .fill_out_data   (fill_out_data[1]),
    .fill_out_ecc    (fill_out_ecc[1])
  );

  logic started = 1'b0;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // the tile as the block drives it
  // Both copies start in reset, with inputs of their own in the first cycle. From then on
  // they get the same controls, and the same operands and fill data wherever these are
  // valid. The block proof asserts the same of the lanes' inputs there.
  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!core_rst_sync_n);
    end else begin
      assume (in_valid[0] == in_valid[1] && in_fp128[0] == in_fp128[1]);
      assume (in_rm[0] == in_rm[1] && in_add_off[0] == in_add_off[1]);
      assume (fill_in_valid[0] == fill_in_valid[1]);
      if (in_valid[0]) begin
        assume (in_a[0] == in_a[1] && in_b[0] == in_b[1] && in_c[0] == in_c[1]);
      end
      if (fill_in_valid[0]) begin
        assume (fill_in_data[0] == fill_in_data[1] && fill_in_ecc[0] == fill_in_ecc[1]);
      end
    end
  end

  always_comb begin
    `SAME_FUNCTION(u_unpack)
    `SAME_FUNCTION(u_booth)
    `SAME_FUNCTION(u_tree_first)
    `SAME_FUNCTION(u_align)
    `SAME_FUNCTION(u_tree_final)
    `SAME_FUNCTION(u_lza)
    `SAME_FUNCTION(u_select)
    `SAME_FUNCTION(u_norm)
    `SAME_FUNCTION(u_round)
  end

  // ops in flight, indexed by the edge that loads each stage, as the block's result stage
  // tracks them (any op, and binary64 ops alone)
  logic [8:2] op;
  logic [8:2] narrow;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      op <= '0;
      narrow <= '0;
    end else begin
      op <= {op[7:2], in_valid[0]};
      narrow <= {narrow[7:2], in_valid[0] & ~in_fp128[0]};
    end
  end

  // outputs where the block samples them
  // The block takes out_data and out_flags at E8 of a binary64 op, pp_data at E5 of a
  // binary128 op, and fill data with its valid bit.
  always_comb begin
    if (started) begin
      assert (scan_out[0] == scan_out[1]);
      assert (fill_out_valid[0] == fill_out_valid[1]);
      if (fill_out_valid[0]) begin
        assert (fill_out_data[0] == fill_out_data[1] && fill_out_ecc[0] == fill_out_ecc[1]);
      end
      if (op[5]) begin
        assert (pp_data[0] == pp_data[1]);
      end
      if (narrow[8]) begin
        assert (out_data[0] == out_data[1] && out_flags[0] == out_flags[1]);
      end
    end
  end

  // helper assertions, stage by stage
  // A bad input is run without them, so that its counterexample ends at an output.
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (started) begin
      assert ((narrow & ~op) == '0);
      for (int stage = 2; stage <= 7; stage++) begin
        if (op[stage]) begin
          assert (original.stage_valid[stage] && mutant.stage_valid[stage]);
        end
      end
      for (int stage = 4; stage <= 7; stage++) begin
        if (narrow[stage]) begin
          assert (original.stage_narrow[stage] && mutant.stage_narrow[stage]);
        end
      end
      if (narrow[2]) begin
        assert (!original.fp128_e2 && !mutant.fp128_e2);
      end
      if (narrow[3]) begin
        assert (!original.fp128_e3 && !mutant.fp128_e3);
      end
      if (op[2]) begin
        assert (`SAME(op_a_e2) && `SAME(op_b_e2) && `SAME(op_c_e2));
        assert (`SAME(rm_e2) && `SAME(add_off_e2) && `SAME(fp128_e2));
      end
      if (op[3]) begin
        assert (`SAME(tree0_e3) && `SAME(tree1_e3) && `SAME(tree2_e3) && `SAME(tree3_e3));
        assert (`SAME(tree4_e3) && `SAME(tree5_e3) && `SAME(tree6_e3) && `SAME(addend_e3));
        assert (`SAME(align_fine_e3) && `SAME(align_coarse_e3) && `SAME(anchor_e3));
        assert (`SAME(beyond_e3) && `SAME(far_e3) && `SAME(base_e3) && `SAME(product_sign_e3));
        assert (`SAME(subtract_e3) && `SAME(rm_e3) && `SAME(special_e3) && `SAME(fp128_e3));
      end
      if (op[4]) begin
        assert (`SAME(sum_e4) && `SAME(carry_e4) && `SAME(sticky_e4) && `SAME(top_exponent_e4));
        assert (`SAME(limit_e4) && `SAME(product_sign_e4) && `SAME(subtract_e4));
        assert (`SAME(rm_e4) && `SAME(special_e4));
      end
      if (op[5]) begin
        assert (`SAME(sum_e5));
      end
      if (narrow[5]) begin
        assert (`SAME(indicator_e5) && `SAME(sticky_e5) && `SAME(top_exponent_e5));
        assert (`SAME(limit_e5) && `SAME(limit_plus_one_e5) && `SAME(limit_plus_two_e5));
        assert (`SAME(product_sign_e5) && `SAME(subtract_e5) && `SAME(rm_e5) && `SAME(special_e5));
      end
      if (narrow[6]) begin
        assert (`SAME(magnitude_e6) && `SAME(coarse_shift_e6) && `SAME(fine_limit_e6));
        assert (`SAME(top_exponent_e6) && `SAME(sign_e6) && `SAME(sticky_e6));
        assert (`SAME(product_sign_e6) && `SAME(subtract_e6) && `SAME(rm_e6) && `SAME(special_e6));
      end
      if (narrow[7]) begin
        assert (`SAME(significand_e7) && `SAME(round_e7) && `SAME(next_e7) && `SAME(sticky_e7));
        assert (`SAME(exponent_e7) && `SAME(sign_e7) && `SAME(product_sign_e7));
        assert (`SAME(subtract_e7) && `SAME(rm_e7) && `SAME(special_e7));
      end
    end
  end
`endif

endmodule
