`timescale 1ns/1ps

module fma_lane_quiet (
  input logic         core_clk,
  input logic         core_rst_sync_n,
  input logic         in_valid,
  input logic         in_fp128,
  input logic [113:0] pp_data,
  input logic [63:0]  out_data,
  input logic [3:0]   out_flags
);

  // A lane's outputs hold between ops: pp_data may change only at the E5 edge of an op
  // (three edges after the edge that takes it in) and out_data and out_flags only at the
  // E8 edge of a binary64 op (six edges after). A core reset opens every stage, so the
  // eight edges after one in which the reset was low are not checked.
  localparam int ERROR_LIMIT = 20;
  localparam int HISTORY = 8;

  int errors = 0;
  int quiet_checks = 0;
  int edges_since_reset = 0;
  bit seen_reset = 0;
  logic [HISTORY-1:0] op_taken = '0;
  logic [HISTORY-1:0] narrow_taken = '0;
  logic [113:0] pp_before;
  logic [67:0]  out_before;
  logic         valid_before;
  logic         fp128_before;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %m: %0s", $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // outputs, and the inputs that the coming edge takes, in the middle of the cycle
  always @(negedge core_clk) begin
    pp_before <= pp_data;
    out_before <= {out_data, out_flags};
    valid_before <= in_valid;
    fp128_before <= in_fp128;
  end

  always @(posedge core_clk) begin
    if (core_rst_sync_n !== 1'b1) begin
      seen_reset = 1;
      edges_since_reset = 0;
    end else if (edges_since_reset < HISTORY) begin
      edges_since_reset++;
    end
    // an unknown valid counts as an op, which only loosens the checks
    op_taken = {op_taken[HISTORY-2:0], valid_before !== 1'b0};
    narrow_taken = {narrow_taken[HISTORY-2:0], valid_before !== 1'b0 && fp128_before !== 1'b1};
  end

  // outputs after the edge, against their values before it
  always @(negedge core_clk) begin
    if (seen_reset && core_rst_sync_n === 1'b1 && edges_since_reset >= HISTORY) begin
      quiet_checks++;
      if (pp_data !== pp_before && !op_taken[3])
        fail($sformatf("pp_data changed %0d edges after the E1 of no op", 3));
      if ({out_data, out_flags} !== out_before && !narrow_taken[6])
        fail($sformatf("out_data or out_flags changed %0d edges after the E1 of no binary64 op", 6));
    end
  end

  final begin
    if (errors == 0 && quiet_checks == 0) begin
      $display("ERROR %m: no edge after a core reset was checked");
      errors++;
    end
    if (errors > 0 && errors < ERROR_LIMIT)
      $display("BENCH FAIL");
  end

endmodule

bind fma_lane fma_lane_quiet u_quiet (
  .core_clk        (core_clk),
  .core_rst_sync_n (core_rst_sync_n),
  .in_valid        (in_valid),
  .in_fp128        (in_fp128),
  .pp_data         (pp_data),
  .out_data        (out_data),
  .out_flags       (out_flags)
);
