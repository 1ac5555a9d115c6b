// the datapath stand-ins of both copies behave as one function
`define SAME_FUNCTION(path) \
  if (original.path.arguments == mutant.path.arguments) assume (original.path.values == mutant.path.values);

`define SAME(path) (original.path == mutant.path)

// lane tile k: inputs alike in this cycle, and the outputs that gate_lane_miter proves
// equal while they have been alike
`define LANE_CONTRACT(lane, k) \
  lane_alike[k] = `SAME(lane.core_rst_sync_n) && `SAME(lane.scan_en) && `SAME(lane.scan_in) && `SAME(lane.in_valid) && \
                  `SAME(lane.in_fp128) && `SAME(lane.in_rm) && `SAME(lane.in_add_off) && \
                  `SAME(lane.fill_in_valid) && \
                  (!original.lane.in_valid || (`SAME(lane.in_a) && `SAME(lane.in_b) && `SAME(lane.in_c))) && \
                  (!original.lane.fill_in_valid || (`SAME(lane.fill_in_data) && `SAME(lane.fill_in_ecc))); \
  if (started && lanes_alike[k]) begin \
    assume (`SAME(lane.scan_out) && `SAME(lane.fill_out_valid)); \
    if (original.lane.fill_out_valid) assume (`SAME(lane.fill_out_data) && `SAME(lane.fill_out_ecc)); \
    if (original.lane.op[5]) assume (`SAME(lane.pp_data)); \
    if (original.lane.narrow[8]) assume (`SAME(lane.out_data) && `SAME(lane.out_flags)); \
  end

// the tile's own record of its ops matches the result stage's
`define LANE_OPS(lane, k) \
  for (int stage = 2; stage <= 8; stage++) begin \
    assert (original.lane.op[stage] == (op_valid[stage] & (op_narrow[stage][k] | ((k < 4) & op_wide[stage])))); \
    assert (original.lane.narrow[stage] == (op_valid[stage] & op_narrow[stage][k])); \
  end \
  assert (`SAME(lane.op) && `SAME(lane.narrow));

// load-buffer macro k: writes seen alike so far, and equal reads while they are
`define MACRO_READS(macro, k) \
  same_write[k] = `SAME(u_lbuf.macro.write_enable) && (!original.u_lbuf.macro.write_enable || \
                  (`SAME(u_lbuf.macro.write_address) && `SAME(u_lbuf.macro.write_mask) && \
                   ((original.u_lbuf.macro.write_data & original.u_lbuf.macro.write_mask) == \
                    (mutant.u_lbuf.macro.write_data & mutant.u_lbuf.macro.write_mask)))); \
  if (writes_alike[k] && same_write[k] && `SAME(u_lbuf.macro.read_address)) begin \
    assume (`SAME(u_lbuf.macro.values)); \
  end

module gate_miter (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [40:0]  scan_in,
  input  logic         iss_valid,
  input  logic [2:0]   iss_op,
  input  logic         iss_fmt,
  input  logic [1:0]   iss_rm,
  input  logic [7:0]   iss_lane_mask,
  input  logic [6:0]   iss_tag,
  input  logic [511:0] iss_src_a,
  input  logic [511:0] iss_src_b,
  input  logic [511:0] iss_src_c,
  input  logic [1:0]   iss_mem_sel,
  input  logic [5:0]   iss_mem_entry,
  input  logic         ldw_valid,
  input  logic [5:0]   ldw_entry,
  input  logic [511:0] ldw_data,
  input  logic [63:0]  ldw_mask,
  input  logic         fill_in_valid,
  input  logic [255:0] fill_in_data,
  input  logic [31:0]  fill_in_ecc,
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready
);

  logic         core_ready [2];
  logic [40:0]  scan_out [2];
  logic         res_valid [2];
  logic [6:0]   res_tag [2];
  logic [511:0] res_data [2];
  logic [31:0]  res_flags [2];
  logic         fill_out_valid [2];
  logic [255:0] fill_out_data [2];
  logic [31:0]  fill_out_ecc [2];
  logic         ahb_hreadyout [2];
  logic [31:0]  ahb_hrdata [2];
  logic         ahb_hresp [2];

  fma_pipe original (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_ready     (core_ready[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out[0]),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_fmt        (iss_fmt),
    .iss_rm         (iss_rm),
    .iss_lane_mask  (iss_lane_mask),
    .iss_tag        (iss_tag),
    .iss_src_a      (iss_src_a),
    .iss_src_b      (iss_src_b),
    .iss_src_c      (iss_src_c),
    .iss_mem_sel    (iss_mem_sel),
    .iss_mem_entry  (iss_mem_entry),
    .res_valid      (res_valid[0]),
    .res_tag        (res_tag[0]),
    .res_data       (res_data[0]),
    .res_flags      (res_flags[0]),
    .ldw_valid      (ldw_valid),
    .ldw_entry      (ldw_entry),
    .ldw_data       (ldw_data),
    .ldw_mask       (ldw_mask),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_ecc    (fill_in_ecc),
    .fill_out_valid (fill_out_valid[0]),
    .fill_out_data  (fill_out_data[0]),
    .fill_out_ecc   (fill_out_ecc[0]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout[0]),
    .ahb_hrdata     (ahb_hrdata[0]),
    .ahb_hresp      (ahb_hresp[0])
  );

  fma_pipe_mutant mutant (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_ready     (core_ready[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out[1]),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_fmt        (iss_fmt),
    .iss_rm         (iss_rm),
    .iss_lane_mask  (iss_lane_mask),
    .iss_tag        (iss_tag),
    .iss_src_a      (iss_src_a),
    .iss_src_b      (iss_src_b),
    .iss_src_c      (iss_src_c),
    .iss_mem_sel    (iss_mem_sel),
    .iss_mem_entry  (iss_mem_entry),
    .res_valid      (res_valid[1]),
    .res_tag        (res_tag[1]),
    .res_data       (res_data[1]),
    .res_flags      (res_flags[1]),
    .ldw_valid      (ldw_valid),
    .ldw_entry      (ldw_entry),
    .ldw_data       (ldw_data),
    .ldw_mask       (ldw_mask),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_ecc    (fill_in_ecc),
    .fill_out_valid (fill_out_valid[1]),
    .fill_out_data  (fill_out_data[1]),
    .fill_out_ecc   (fill_out_ecc[1]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout[1]),
    .ahb_hrdata     (ahb_hrdata[1]),
    .ahb_hresp      (ahb_hresp[1])
  );

  // cycles since the start, counted up to 2
  // Most assertions start at the first edge, which the power-on reset clears the pipe at.
  // The result columns load there from the state before the reset, so res_data and
  // res_flags are compared from the second edge on.
  logic [1:0] cycles = 2'd0;
  logic       started;

  always_ff @(posedge core_clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  assign started = cycles != 2'd0;

  // Interface specification, section Resets: each reset is held low for at least four
  // cycles of its own clock. The proof starts with a core reset. fabric_rst_n is left free,
  // since it reaches only the control block, which is replaced here.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  always_comb begin
    if (cycles != 2'd2) begin
      assume (!core_rst_n);
    end
    if (reset_cycles != 3'd0 && reset_cycles != 3'd4) begin
      assume (!core_rst_n);
    end
  end

  // Interface specification, section Clocks, resets and test: test_mode and scan_en are 0
  // in functional operation.
  always_comb begin
    assume (!test_mode && !scan_en);
  end

  // The control block's outputs are taken alike in both copies. The load buffer is not
  // reset, so both copies start with the same content and the same write in flight.
  always_comb begin
    assume (`SAME(u_ctrl_core.values) && `SAME(u_ctrl_ahb.values));
    if (!started) begin
      assume (`SAME(u_lbuf.column_write) && `SAME(u_lbuf.column_entry));
      assume (`SAME(u_lbuf.column_data) && `SAME(u_lbuf.column_byte_mask));
    end
  end

  // back-end datapath functions
  always_comb begin
    `SAME_FUNCTION(u_b128.u_classify)
    `SAME_FUNCTION(u_b128.u_align)
    `SAME_FUNCTION(u_b128.u_merge)
    `SAME_FUNCTION(u_b128.u_select)
    `SAME_FUNCTION(u_b128.u_normalize)
    `SAME_FUNCTION(u_b128.u_round)
  end

  // lane tiles
  logic [7:0] lanes_alike = 8'hff;
  logic [7:0] lane_alike;

  always_comb begin
    `LANE_CONTRACT(u_lane0, 0)
    `LANE_CONTRACT(u_lane1, 1)
    `LANE_CONTRACT(u_lane2, 2)
    `LANE_CONTRACT(u_lane3, 3)
    `LANE_CONTRACT(u_lane4, 4)
    `LANE_CONTRACT(u_lane5, 5)
    `LANE_CONTRACT(u_lane6, 6)
    `LANE_CONTRACT(u_lane7, 7)
  end

  // the first cycle's inputs do not count, as in gate_lane_miter
  always_ff @(posedge core_clk) begin
    if (started) begin
      lanes_alike <= lanes_alike & lane_alike;
    end
  end

  // load-buffer reads
  logic [7:0] writes_alike = 8'hff;
  logic [7:0] same_write;

  always_comb begin
    `MACRO_READS(u_ram0, 0)
    `MACRO_READS(u_ram1, 1)
    `MACRO_READS(u_ram2, 2)
    `MACRO_READS(u_ram3, 3)
    `MACRO_READS(u_ram4, 4)
    `MACRO_READS(u_ram5, 5)
    `MACRO_READS(u_ram6, 6)
    `MACRO_READS(u_ram7, 7)
  end

  always_ff @(posedge core_clk) begin
    writes_alike <= writes_alike & same_write;
  end

  // stated for the first cycle as well, so that an induction step from there has them
  always_comb begin
    assert (writes_alike == 8'hff && lanes_alike == 8'hff);
    if (started) begin
      assert (lane_alike == 8'hff);
    end
  end

  // ports
  // res_data and res_flags are compared in every cycle, not only with res_valid, since
  // the result columns must read as if they loaded in every cycle.
  always_comb begin
    if (started) begin
      assert (res_valid[0] == res_valid[1]);
      if (res_valid[0]) begin
        assert (res_tag[0] == res_tag[1]);
      end
      assert (fill_out_valid[0] == fill_out_valid[1]);
      if (fill_out_valid[0]) begin
        assert (fill_out_data[0] == fill_out_data[1] && fill_out_ecc[0] == fill_out_ecc[1]);
      end
      assert (scan_out[0] == scan_out[1]);
    end
    if (cycles == 2'd2) begin
      assert (res_data[0] == res_data[1] && res_flags[0] == res_flags[1]);
    end
  end

  // inputs of the control block from the pipe
  always_comb begin
    if (started) begin
      assert (`SAME(core_rst_sync_n));
      if (original.core_rst_sync_n) begin
        assert (`SAME(flag_set) && `SAME(status_set) && `SAME(reserved_set));
      end
    end
  end

  // helper assertions, stage by stage, on the ops that the result stage tracks
  // A bad input is run without them, so that its counterexample ends at a port.
  logic [8:2]      op_valid;
  logic [8:2][7:0] op_narrow;
  logic [8:2]      op_wide;
  logic [8:2]      wide_op;

  assign op_valid = original.u_result.stage_valid;
  assign op_narrow = original.u_result.stage_narrow;
  assign op_wide = original.u_result.stage_wide;

`ifndef OUTPUTS_ONLY
  always_comb begin
    wide_op = op_valid & op_wide;
    if (started) begin
      // reset synchronizer
      // A synchronized reset that can end at the next edge has already cleared the result
      // stage at an earlier edge.
      assert (`SAME(u_core_rst_sync.stage1) && `SAME(u_core_rst_sync.stage2));
      if (original.u_core_rst_sync.stage2) begin
        assert (original.u_core_rst_sync.stage1);
      end
      if (!original.core_rst_sync_n && core_rst_n && original.u_core_rst_sync.stage1) begin
        assert (op_valid == '0);
      end

      // issue register and feeders
      assert (`SAME(issue_valid) && `SAME(issue_negate_a) && `SAME(issue_negate_c) && `SAME(issue_multiply_only));
      assert (`SAME(issue_add_only) && `SAME(issue_fmt) && `SAME(issue_rm) && `SAME(issue_lane_mask));
      assert (`SAME(issue_tag) && `SAME(issue_mem_a) && `SAME(issue_mem_b) && `SAME(issue_mem_c));
      assert (`SAME(issue_lane_disabled) && `SAME(issue_reserved));
      assert (original.issue_fmt == {8{original.issue_fmt[0]}});
      assert (original.issue_negate_a == {8{original.issue_negate_a[0]}});
      assert (original.issue_negate_c == {8{original.issue_negate_c[0]}});
      assert (original.issue_add_only == {8{original.issue_add_only[0]}});
      assert (original.issue_mem_a == {8{original.issue_mem_a[0]}});
      assert (original.issue_mem_b == {8{original.issue_mem_b[0]}});
      assert (original.issue_mem_c == {8{original.issue_mem_c[0]}});
      // Lanes 2 and 3 take operand c from their own column in a binary128 op, which does not
      // load the column, so columns are compared in every cycle. Only column 7 differs in a
      // task here (issue_column7_reset_inverted), and lane 7 takes no binary128 op.
      for (int k = 0; k < 7; k++) begin
        assert (original.issue_src_a[64*k +: 64] == mutant.issue_src_a[64*k +: 64]);
        assert (original.issue_src_b[64*k +: 64] == mutant.issue_src_b[64*k +: 64]);
        assert (original.issue_src_c[64*k +: 64] == mutant.issue_src_c[64*k +: 64]);
      end
      for (int k = 0; k < 8; k++) begin
        if (original.u_feed.narrow_active[k] || (k < 2 && original.u_feed.wide_valid)) begin
          assert (original.issue_src_a[64*k +: 64] == mutant.issue_src_a[64*k +: 64]);
          assert (original.issue_src_b[64*k +: 64] == mutant.issue_src_b[64*k +: 64]);
          assert (original.issue_src_c[64*k +: 64] == mutant.issue_src_c[64*k +: 64]);
        end
      end
      if (original.issue_valid && (original.issue_mem_a[0] || original.issue_mem_b[0] || original.issue_mem_c[0])) begin
        assert (`SAME(buffer_data));
      end
      assert (`SAME(lane_valid) && `SAME(lane_fp128) && `SAME(wide_valid));
      for (int k = 0; k < 8; k++) begin
        if (original.lane_valid[k]) begin
          assert (original.lane_a[k] == mutant.lane_a[k]);
          assert (original.lane_b[k] == mutant.lane_b[k]);
          assert (original.lane_c[k] == mutant.lane_c[k]);
        end
      end

      // load buffer
      assert (`SAME(u_lbuf.load_valid) && `SAME(u_lbuf.column_write));
      if (original.u_lbuf.load_valid) begin
        assert (`SAME(u_lbuf.load_entry) && `SAME(u_lbuf.load_data) && `SAME(u_lbuf.load_mask));
      end
      for (int k = 0; k < 8; k++) begin
        if (original.u_lbuf.column_write[k]) begin
          assert (original.u_lbuf.column_entry[k] == mutant.u_lbuf.column_entry[k]);
          assert (original.u_lbuf.column_data[k] == mutant.u_lbuf.column_data[k]);
          assert (original.u_lbuf.column_byte_mask[k] == mutant.u_lbuf.column_byte_mask[k]);
        end
      end

      // result stage
      assert (`SAME(u_result.stage_valid));
      for (int stage = 2; stage <= 8; stage++) begin
        if (op_valid[stage]) begin
          assert (`SAME(u_result.stage_tag[stage]) && `SAME(u_result.stage_narrow[stage]));
          assert (`SAME(u_result.stage_wide[stage]) && `SAME(u_result.stage_hit[stage]));
          assert (`SAME(u_result.stage_reserved[stage]));
        end
      end
      assert (`SAME(u_result.column_shown));
      for (int k = 0; k < 8; k++) begin
        if (original.core_rst_sync_n && !original.u_result.column_select[k] && !original.u_result.column_shown[k]) begin
          assert (original.u_result.res_data[64*k +: 64] == 64'd0 && original.u_result.res_flags[4*k +: 4] == 4'd0);
          assert (mutant.u_result.res_data[64*k +: 64] == 64'd0 && mutant.u_result.res_flags[4*k +: 4] == 4'd0);
        end
      end

      // lanes
      `LANE_OPS(u_lane0, 0)
      `LANE_OPS(u_lane1, 1)
      `LANE_OPS(u_lane2, 2)
      `LANE_OPS(u_lane3, 3)
      `LANE_OPS(u_lane4, 4)
      `LANE_OPS(u_lane5, 5)
      `LANE_OPS(u_lane6, 6)
      `LANE_OPS(u_lane7, 7)

      // binary128 back end
      for (int stage = 2; stage <= 7; stage++) begin
        if (wide_op[stage]) begin
          assert (original.u_b128.wide_stage[stage] && mutant.u_b128.wide_stage[stage]);
        end
      end
      if (wide_op[2]) begin
        assert (`SAME(u_b128.a_e2) && `SAME(u_b128.b_e2) && `SAME(u_b128.c_e2));
        assert (`SAME(u_b128.rm_e2) && `SAME(u_b128.add_off_e2));
      end
      if (wide_op[3]) assert (`SAME(u_b128.u_classify.held));
      if (wide_op[4]) assert (`SAME(u_b128.u_align.held_e4));
      if (wide_op[5]) assert (`SAME(u_b128.u_align.held));
      if (wide_op[6]) assert (`SAME(u_b128.u_merge.held));
      if (wide_op[7]) assert (`SAME(u_b128.u_select.held));
      if (wide_op[8]) assert (`SAME(u_b128.u_normalize.held));
    end
  end
`endif

endmodule
