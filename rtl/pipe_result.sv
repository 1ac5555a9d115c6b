module pipe_result (
  input  logic            core_clk,
  input  logic            core_rst_sync_n,
  input  logic            scan_en,
  input  logic            issue_valid,
  input  logic [6:0]      issue_tag,
  input  logic [7:0]      narrow_active,
  input  logic            wide_active,
  input  logic            disabled_hit,
  input  logic            issue_reserved,
  input  logic [7:0][63:0] lane_data,
  input  logic [7:0][3:0] lane_flags,
  input  logic [127:0]    wide_data,
  input  logic [3:0]      wide_flags,
  output logic            res_valid,
  output logic [6:0]      res_tag,
  output logic [511:0]    res_data,
  output logic [31:0]     res_flags,
  output logic [31:0]     flag_set,
  output logic            status_set,
  output logic            reserved_set
);

  // op tracking, indexed by the edge that loads each stage
  logic [8:2]           stage_valid;
  logic [8:2][6:0]      stage_tag;
  logic [8:2][7:0]      stage_narrow;
  logic [8:2]           stage_wide;
  logic [8:2]           stage_hit;
  logic [8:2]           stage_reserved;
  logic [7:0]           narrow_select;
  logic                 wide_select;
  logic [511:0]         data_next;
  logic [31:0]          flags_next;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:2], issue_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_tag <= {stage_tag[7:2], issue_tag};
    stage_narrow <= {stage_narrow[7:2], narrow_active};
    stage_wide <= {stage_wide[7:2], wide_active};
    stage_hit <= {stage_hit[7:2], disabled_hit};
    stage_reserved <= {stage_reserved[7:2], issue_reserved};
  end

  // result selection at E8
  assign narrow_select = {8{stage_valid[8]}} & stage_narrow[8];
  assign wide_select = stage_valid[8] & stage_wide[8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      data_next[64*k +: 64] = {64{narrow_select[k]}} & lane_data[k];
      flags_next[4*k +: 4] = {4{narrow_select[k]}} & lane_flags[k];
    end
    data_next[127:0] = data_next[127:0] | ({128{wide_select}} & wide_data);
    flags_next[3:0] = flags_next[3:0] | ({4{wide_select}} & wide_flags);
  end

  assign flag_set = flags_next;
  assign status_set = stage_valid[8] & stage_hit[8];
  assign reserved_set = stage_valid[8] & stage_reserved[8];

  // result register (E9)
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage_valid[8];
    end
  end

  always_ff @(posedge core_clk) begin
    res_tag <= stage_tag[8];
  end

  // result columns
  // A column loads when it takes a result, and once more after it to return to zero, so
  // that the outputs are as if it loaded every cycle.
  logic [7:0] column_select;
  logic [7:0] column_shown;
  logic [7:0] column_clock;

  assign column_select = narrow_select | {6'd0, {2{wide_select}}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      column_shown <= '0;
    end else begin
      column_shown <= column_select;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_column
    clk_gate u_clk_gate (
      .clk     (core_clk),
      .enable  (column_select[k] | column_shown[k] | ~core_rst_sync_n),
      .scan_en (scan_en),
      .gclk    (column_clock[k])
    );

    always_ff @(posedge column_clock[k]) begin
      res_data[64*k +: 64] <= data_next[64*k +: 64];
      res_flags[4*k +: 4] <= flags_next[4*k +: 4];
    end
  end

endmodule
