module pipe_issue (
  input  logic         core_clk,
  input  logic         core_rst_sync_n,
  input  logic         scan_en,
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
  input  logic [7:0]   lane_disable,
  output logic         valid,
  output logic [7:0]   negate_a,
  output logic [7:0]   negate_c,
  output logic         multiply_only,
  output logic [7:0]   add_only,
  output logic [7:0]   fmt,
  output logic [1:0]   rm,
  output logic [7:0]   lane_mask,
  output logic [6:0]   tag,
  output logic [511:0] src_a,
  output logic [511:0] src_b,
  output logic [511:0] src_c,
  output logic [7:0]   mem_a,
  output logic [7:0]   mem_b,
  output logic [7:0]   mem_c,
  output logic [7:0]   lane_disabled,
  output logic         reserved
);

  localparam logic [2:0] OP_FMSUB = 3'd1;
  localparam logic [2:0] OP_FNMADD = 3'd2;
  localparam logic [2:0] OP_FNMSUB = 3'd3;
  localparam logic [2:0] OP_FMUL = 3'd4;
  localparam logic [2:0] OP_FADD = 3'd5;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      valid <= 1'b0;
    end else begin
      valid <= iss_valid;
    end
  end

  // op decoded ahead of the register
  // The operand selects are held once per column, so that each drives only its own
  // column's 192 multiplexers instead of a tree across the whole strip.
  always_ff @(posedge core_clk) begin
    negate_a <= {8{(iss_op == OP_FNMADD) || (iss_op == OP_FNMSUB)}};
    negate_c <= {8{(iss_op == OP_FMSUB) || (iss_op == OP_FNMSUB)}};
    multiply_only <= iss_op == OP_FMUL;
    add_only <= {8{iss_op == OP_FADD}};
    reserved <= iss_op[2] & iss_op[1];
    fmt <= {8{iss_fmt}};
    rm <= iss_rm;
    lane_mask <= iss_lane_mask;
    tag <= iss_tag;
    mem_a <= {8{iss_mem_sel == 2'd1}};
    mem_b <= {8{iss_mem_sel == 2'd2}};
    mem_c <= {8{iss_mem_sel == 2'd3}};
  end

  // source operands, column by column
  // A column loads only for an op that one of its lanes or the binary128 back end takes,
  // by the rule of the operand feeders, and holds otherwise to keep the buses quiet.
  logic [7:0] column_used;
  logic [7:0] column_clock;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (iss_fmt)
        column_used[k] = (k < 2) && iss_lane_mask[0] && (lane_disable[3:0] == 4'd0);
      else
        column_used[k] = iss_lane_mask[k] && !lane_disable[k];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_column
    clk_gate u_clk_gate (
      .clk     (core_clk),
      .enable  ((iss_valid & column_used[k]) | ~core_rst_sync_n),
      .scan_en (scan_en),
      .gclk    (column_clock[k])
    );

    always_ff @(posedge column_clock[k]) begin
      src_a[64*k +: 64] <= iss_src_a[64*k +: 64];
      src_b[64*k +: 64] <= iss_src_b[64*k +: 64];
      src_c[64*k +: 64] <= iss_src_c[64*k +: 64];
    end
  end

  // lane disable travels with the op from here on
  always_ff @(posedge core_clk) begin
    lane_disabled <= lane_disable;
  end

endmodule
