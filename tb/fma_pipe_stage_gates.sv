`timescale 1ns/1ps

module fma_pipe_stage_gates (
  input logic        core_clk,
  input logic        core_rst_sync_n,
  input logic        iss_valid,
  input logic        iss_fmt,
  input logic [7:0]  iss_lane_mask,
  input logic [7:0]  lane_disable,
  input logic        ldw_valid,
  input logic [93:0] gated_clock
);

  // gated clocks by index: lane stages (8 per stage, lane in the low bits), issue columns,
  // result columns, binary128 stages, load register, load-buffer columns
  localparam int CLOCKS = 94;
  localparam int GROUPS = 17;
  localparam int ISSUE_BASE = 64;
  localparam int RESULT_BASE = 72;
  localparam int WIDE_BASE = 80;
  localparam int LOAD_INDEX = 85;
  localparam int COLUMN_BASE = 86;
  localparam int ERROR_LIMIT = 20;

  int  errors = 0;
  bit  stopped = 0;
  int  edges = 0;
  bit  armed = 0;
  int  rises [CLOCKS];
  int  rises_seen [CLOCKS];

  // ops held after the last edge, by stage (index j is Ej), as possible and as certain
  logic [9:1] lane_maybe [8];
  logic [9:1] lane_sure [8];
  logic [9:1] narrow_maybe [8];
  logic [9:1] narrow_sure [8];
  logic [9:1] wide_maybe;
  logic [9:1] wide_sure;
  bit         write_maybe;
  bit         write_sure;

  // expectations of the current edge, checked at the falling edge
  bit  reset_edge;
  bit  running_edge;
  logic [CLOCKS-1:0] must_load;
  logic [CLOCKS-1:0] may_load;

  // checked edges, for the end of the run
  int  running_edges = 0;
  int  reset_checks [CLOCKS];
  int  load_checks [CLOCKS];
  int  quiet_checks [CLOCKS];
  int  off_edges [CLOCKS];
  int  offered [CLOCKS];

  initial begin
    for (int i = 0; i < CLOCKS; i++) begin
      rises[i] = 0;
      rises_seen[i] = 0;
      reset_checks[i] = 0;
      load_checks[i] = 0;
      quiet_checks[i] = 0;
      off_edges[i] = 0;
      offered[i] = 0;
    end
    clear_ops();
    reset_edge = 0;
    running_edge = 0;
  end

  function automatic void clear_ops();
    for (int k = 0; k < 8; k++) begin
      lane_maybe[k] = '0;
      lane_sure[k] = '0;
      narrow_maybe[k] = '0;
      narrow_sure[k] = '0;
    end
    wide_maybe = '0;
    wide_sure = '0;
    write_maybe = 0;
    write_sure = 0;
  endfunction

  function automatic int group_of(int index);
    if (index < ISSUE_BASE)
      return index / 8;
    if (index < RESULT_BASE)
      return 8;
    if (index < WIDE_BASE)
      return 9;
    if (index < LOAD_INDEX)
      return 10 + index - WIDE_BASE;
    if (index == LOAD_INDEX)
      return 15;
    return 16;
  endfunction

  function automatic string group_name(int group);
    case (group)
      0: return "u_laneN.clock_e2";
      1: return "u_laneN.clock_e3";
      2: return "u_laneN.clock_e4";
      3: return "u_laneN.clock_e5";
      4: return "u_laneN.clock_e5_narrow";
      5: return "u_laneN.clock_e6";
      6: return "u_laneN.clock_e7";
      7: return "u_laneN.clock_e8";
      8: return "u_issue.column_clock";
      9: return "u_result.column_clock";
      10: return "u_b128.clock_e3";
      11: return "u_b128.clock_e4";
      12: return "u_b128.clock_e6";
      13: return "u_b128.clock_e7";
      14: return "u_b128.clock_e8";
      15: return "u_lbuf.load_clock";
      default: return "u_lbuf.column_clock";
    endcase
  endfunction

  function automatic string clock_name(int index);
    string stage;
    if (index < ISSUE_BASE) begin
      stage = group_name(group_of(index));
      return $sformatf("u_lane%0d.%0s", index % 8, stage.substr(8, stage.len() - 1));
    end
    if (index < RESULT_BASE)
      return $sformatf("u_issue.column_clock bit %0d", index - ISSUE_BASE);
    if (index < WIDE_BASE)
      return $sformatf("u_result.column_clock bit %0d", index - RESULT_BASE);
    if (index >= COLUMN_BASE)
      return $sformatf("u_lbuf.column_clock bit %0d", index - COLUMN_BASE);
    return group_name(group_of(index));
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %0s", $realtime, message);
    if (errors == ERROR_LIMIT) begin
      stopped = 1;
      $display("stopped after %0d stage clock gating errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  for (genvar i = 0; i < CLOCKS; i++) begin : g_rises
    always @(posedge gated_clock[i])
      rises[i]++;
  end

  // inputs read here hold their values from before the edge; an unknown input counts as a
  // possible op, which only loosens the checks
  always @(posedge core_clk) begin
    logic       wide_takes;
    logic [7:0] narrow_takes;
    logic [7:0] column_takes;
    logic [7:0] result_maybe;
    logic [7:0] result_sure;

    edges++;
    if (core_rst_sync_n === 1'b0)
      armed = 1;
    reset_edge = armed && core_rst_sync_n === 1'b0;
    running_edge = armed && core_rst_sync_n === 1'b1;
    must_load = '0;
    may_load = '0;

    // the op at E1 before this edge, by the specification's lane and format rules
    wide_takes = iss_valid & iss_fmt & iss_lane_mask[0] & (lane_disable[3:0] == 4'd0);
    for (int k = 0; k < 8; k++) begin
      narrow_takes[k] = iss_valid & ~iss_fmt & iss_lane_mask[k] & ~lane_disable[k];
      column_takes[k] = narrow_takes[k] | (k < 2 ? wide_takes : 1'b0);
    end

    // a stage loads at the edge after the stage ahead of it holds an op; the result
    // columns load for a result and once more to return to zero
    for (int k = 0; k < 8; k++) begin
      must_load[k] = lane_sure[k][1];
      may_load[k] = lane_maybe[k][1];
      must_load[8 + k] = lane_sure[k][2];
      may_load[8 + k] = lane_maybe[k][2];
      must_load[16 + k] = lane_sure[k][3];
      may_load[16 + k] = lane_maybe[k][3];
      must_load[24 + k] = lane_sure[k][4];
      may_load[24 + k] = lane_maybe[k][4];
      for (int s = 4; s < 8; s++) begin
        must_load[8 * s + k] = narrow_sure[k][s];
        may_load[8 * s + k] = narrow_maybe[k][s];
      end
      must_load[ISSUE_BASE + k] = column_takes[k] === 1'b1;
      may_load[ISSUE_BASE + k] = column_takes[k] !== 1'b0;
      result_sure[k] = narrow_sure[k][8] | narrow_sure[k][9] | (k < 2 && (wide_sure[8] | wide_sure[9]));
      result_maybe[k] = narrow_maybe[k][8] | narrow_maybe[k][9] | (k < 2 && (wide_maybe[8] | wide_maybe[9]));
      must_load[RESULT_BASE + k] = result_sure[k];
      may_load[RESULT_BASE + k] = result_maybe[k];
      must_load[COLUMN_BASE + k] = write_sure;
      may_load[COLUMN_BASE + k] = write_maybe;
    end
    must_load[WIDE_BASE] = wide_sure[2];
    may_load[WIDE_BASE] = wide_maybe[2];
    must_load[WIDE_BASE + 1] = wide_sure[3] | wide_sure[4];
    may_load[WIDE_BASE + 1] = wide_maybe[3] | wide_maybe[4];
    for (int b = 2; b < 5; b++) begin
      must_load[WIDE_BASE + b] = wide_sure[b + 3];
      may_load[WIDE_BASE + b] = wide_maybe[b + 3];
    end
    must_load[LOAD_INDEX] = ldw_valid === 1'b1;
    may_load[LOAD_INDEX] = ldw_valid !== 1'b0;

    // the edge moves every op one stage; a reset drops them and the issue inputs
    if (core_rst_sync_n === 1'b0) begin
      clear_ops();
    end else if (core_rst_sync_n === 1'b1) begin
      for (int k = 0; k < 8; k++) begin
        lane_maybe[k] = {lane_maybe[k][8:1], (narrow_takes[k] | (k < 4 ? wide_takes : 1'b0)) !== 1'b0};
        lane_sure[k] = {lane_sure[k][8:1], (narrow_takes[k] | (k < 4 ? wide_takes : 1'b0)) === 1'b1};
        narrow_maybe[k] = {narrow_maybe[k][8:1], narrow_takes[k] !== 1'b0};
        narrow_sure[k] = {narrow_sure[k][8:1], narrow_takes[k] === 1'b1};
      end
      wide_maybe = {wide_maybe[8:1], wide_takes !== 1'b0};
      wide_sure = {wide_sure[8:1], wide_takes === 1'b1};
      write_maybe = ldw_valid !== 1'b0;
      write_sure = ldw_valid === 1'b1;

      // ops and writes that the ports offered to each clock
      if (armed) begin
        for (int k = 0; k < 8; k++) begin
          for (int s = 0; s < 4; s++)
            offered[8 * s + k] += (narrow_takes[k] | (k < 4 ? wide_takes : 1'b0)) === 1'b1;
          for (int s = 4; s < 8; s++)
            offered[8 * s + k] += narrow_takes[k] === 1'b1;
          offered[ISSUE_BASE + k] += column_takes[k] === 1'b1;
          offered[RESULT_BASE + k] += column_takes[k] === 1'b1;
          offered[COLUMN_BASE + k] += ldw_valid === 1'b1;
        end
        for (int b = 0; b < 5; b++)
          offered[WIDE_BASE + b] += wide_takes === 1'b1;
        offered[LOAD_INDEX] += ldw_valid === 1'b1;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        lane_maybe[k] = '1;
        lane_sure[k] = '0;
        narrow_maybe[k] = '1;
        narrow_sure[k] = '0;
      end
      wide_maybe = '1;
      wide_sure = '0;
      write_maybe = 1;
      write_sure = 0;
    end
  end

  // each gated edge has happened by the falling edge of core_clk
  always @(negedge core_clk) begin
    if (running_edge)
      running_edges++;
    for (int i = 0; i < CLOCKS; i++) begin
      int count;
      count = rises[i] - rises_seen[i];
      rises_seen[i] = rises[i];
      if (count > 1 && (reset_edge || running_edge))
        fail($sformatf("%0s pulsed %0d times in the cycle of edge %0d", clock_name(i), count, edges));
      if (reset_edge) begin
        reset_checks[i]++;
        if (count == 0)
          fail($sformatf("%0s stayed low at edge %0d during a core reset", clock_name(i), edges));
      end
      if (running_edge) begin
        if (count == 0)
          off_edges[i]++;
        if (must_load[i]) begin
          load_checks[i]++;
          if (count == 0)
            fail($sformatf("%0s stayed low at edge %0d where it must load", clock_name(i), edges));
        end
        if (!may_load[i]) begin
          quiet_checks[i]++;
          if (count != 0)
            fail($sformatf("%0s pulsed at edge %0d with nothing to load", clock_name(i), edges));
        end
      end
    end
    reset_edge = 0;
    running_edge = 0;
  end

  // A run in which a check never applied has not tested it. Every run has a reset and idle
  // edges, so the reset and quiet checks must apply to every clock. The load check must
  // apply to every clock to which the ports offered an op or a load write after the first
  // reset, so a run without binary128 ops or without load writes leaves those clocks' load
  // checks out, and says so.
  final begin
    for (int group = 0; group < GROUPS; group++) begin
      int off;
      int total;
      int members;
      int offers;
      off = 0;
      total = 0;
      members = 0;
      offers = 0;
      for (int i = 0; i < CLOCKS; i++) begin
        if (group_of(i) == group) begin
          off += off_edges[i];
          total += running_edges;
          members++;
          offers += offered[i];
        end
      end
      if (offers == 0)
        $display("GATING %0s off %0.1f %% of %0d cycles (%0d clocks), load check not applied: no op of its kind at the ports",
                 group_name(group), total > 0 ? 100.0 * off / total : 0.0, running_edges, members);
      else
        $display("GATING %0s off %0.1f %% of %0d cycles (%0d clocks)", group_name(group),
                 total > 0 ? 100.0 * off / total : 0.0, running_edges, members);
    end
    if (!stopped) begin
      for (int i = 0; i < CLOCKS; i++) begin
        if (reset_checks[i] == 0 || quiet_checks[i] == 0 || (offered[i] > 0 && load_checks[i] == 0)) begin
          $display("ERROR %0s checks applied at %0d reset, %0d load and %0d quiet edges, for %0d ops offered",
                   clock_name(i), reset_checks[i], load_checks[i], quiet_checks[i], offered[i]);
          errors++;
        end
      end
    end
    if (errors > 0 && !stopped)
      $display("BENCH FAIL");
  end

endmodule

bind fma_pipe fma_pipe_stage_gates u_stage_gates (
  .core_clk        (core_clk),
  .core_rst_sync_n (core_rst_sync_n),
  .iss_valid       (iss_valid),
  .iss_fmt         (iss_fmt),
  .iss_lane_mask   (iss_lane_mask),
  .lane_disable    (lane_disable),
  .ldw_valid       (ldw_valid),
  .gated_clock     ({u_lbuf.column_clock, u_lbuf.load_clock,
                     u_b128.clock_e8, u_b128.clock_e7, u_b128.clock_e6, u_b128.clock_e4, u_b128.clock_e3,
                     u_result.column_clock, u_issue.column_clock,
                     u_lane7.clock_e8, u_lane6.clock_e8, u_lane5.clock_e8, u_lane4.clock_e8,
                     u_lane3.clock_e8, u_lane2.clock_e8, u_lane1.clock_e8, u_lane0.clock_e8,
                     u_lane7.clock_e7, u_lane6.clock_e7, u_lane5.clock_e7, u_lane4.clock_e7,
                     u_lane3.clock_e7, u_lane2.clock_e7, u_lane1.clock_e7, u_lane0.clock_e7,
                     u_lane7.clock_e6, u_lane6.clock_e6, u_lane5.clock_e6, u_lane4.clock_e6,
                     u_lane3.clock_e6, u_lane2.clock_e6, u_lane1.clock_e6, u_lane0.clock_e6,
                     u_lane7.clock_e5_narrow, u_lane6.clock_e5_narrow, u_lane5.clock_e5_narrow,
                     u_lane4.clock_e5_narrow, u_lane3.clock_e5_narrow, u_lane2.clock_e5_narrow,
                     u_lane1.clock_e5_narrow, u_lane0.clock_e5_narrow,
                     u_lane7.clock_e5, u_lane6.clock_e5, u_lane5.clock_e5, u_lane4.clock_e5,
                     u_lane3.clock_e5, u_lane2.clock_e5, u_lane1.clock_e5, u_lane0.clock_e5,
                     u_lane7.clock_e4, u_lane6.clock_e4, u_lane5.clock_e4, u_lane4.clock_e4,
                     u_lane3.clock_e4, u_lane2.clock_e4, u_lane1.clock_e4, u_lane0.clock_e4,
                     u_lane7.clock_e3, u_lane6.clock_e3, u_lane5.clock_e3, u_lane4.clock_e3,
                     u_lane3.clock_e3, u_lane2.clock_e3, u_lane1.clock_e3, u_lane0.clock_e3,
                     u_lane7.clock_e2, u_lane6.clock_e2, u_lane5.clock_e2, u_lane4.clock_e2,
                     u_lane3.clock_e2, u_lane2.clock_e2, u_lane1.clock_e2, u_lane0.clock_e2})
);
