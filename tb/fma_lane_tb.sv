`timescale 1ns/1ps

module fma_lane_tb;

  localparam int RING = 8;
  localparam int ERROR_LIMIT = 20;
  localparam int ROUNDS = 6;
  localparam int ROUND_MIN_CYCLES = 120;
  localparam int ROUND_MAX_CYCLES = 220;
  localparam int DRAIN_CYCLES = 12;

  // edges from the one that takes an op (E2) to those that load E5 and E8
  localparam int PP_EDGES = 3;
  localparam int OUT_EDGES = 6;

  localparam logic [63:0] ONE64 = 64'h3FF0_0000_0000_0000;

  // settings
  int  seed = 1;
  real period = 0.943;
  real watchdog_us = 20.0;

  // dut ports
  logic         core_clk = 1'b0;
  logic         core_rst_sync_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;
  logic         in_valid = 1'b0;
  logic         in_fp128 = 1'b0;
  logic [1:0]   in_rm = '0;
  logic         in_add_off = 1'b0;
  logic [63:0]  in_a = '0;
  logic [63:0]  in_b = '0;
  logic [63:0]  in_c = '0;
  logic [63:0]  out_data;
  logic [3:0]   out_flags;
  logic [113:0] pp_data;
  logic         fill_in_valid = 1'b0;
  logic [255:0] fill_in_data = '0;
  logic [31:0]  fill_in_ecc = '0;
  logic         fill_out_valid;
  logic [255:0] fill_out_data;
  logic [31:0]  fill_out_ecc;

  fma_lane dut (
    .core_clk        (core_clk),
    .core_rst_sync_n (core_rst_sync_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .in_valid        (in_valid),
    .in_fp128        (in_fp128),
    .in_rm           (in_rm),
    .in_add_off      (in_add_off),
    .in_a            (in_a),
    .in_b            (in_b),
    .in_c            (in_c),
    .out_data        (out_data),
    .out_flags       (out_flags),
    .pp_data         (pp_data),
    .fill_in_valid   (fill_in_valid),
    .fill_in_data    (fill_in_data),
    .fill_in_ecc     (fill_in_ecc),
    .fill_out_valid  (fill_out_valid),
    .fill_out_data   (fill_out_data),
    .fill_out_ecc    (fill_out_ecc)
  );

  // ops in flight, by the edge that took them
  bit           taken [RING];
  bit           narrow [RING];
  bit           exact [RING];
  logic [63:0]  expected_out [RING];
  logic [113:0] expected_pp [RING];
  bit           presented_wide [RING];

  // what the coming edge samples
  bit           next_exact = 0;
  logic [63:0]  next_out = '0;
  logic [113:0] next_pp = '0;

  // outputs before the edge
  logic [113:0] pp_before;
  logic [67:0]  out_before;

  int  edge_count = 0;
  bit  released = 0;
  int  errors = 0;
  int  checked_edges = 0;
  int  ops_taken = 0;
  int  ops_ignored = 0;
  int  ops_dropped = 0;
  int  results_checked = 0;
  int  products_checked = 0;
  int  beats_passed = 0;
  int  resets_done = 0;
  int  short_resets = 0;
  int  reset_run = 0;
  int  flushes_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    $display("ERROR %0.3f ns edge %0d: %0s", $realtime, edge_count, message);
    if (errors == ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $error("fma_lane_tb failed");
      $finish;
    end
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_normal();
    return {1'($urandom), 11'($urandom_range(1, 2046)), 20'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [63:0] random_operand();
    logic sign = 1'($urandom);
    case ($urandom_range(0, 9))
      0: return {sign, 63'd0};
      1: return {sign, 11'h7FF, 52'd0};
      2: return {sign, 11'h7FF, 1'b1, 51'($urandom) | 51'(random64())};
      3: return {sign, 11'h7FF, 1'b0, 51'(random64()) | 51'd1};
      4: return {sign, 11'd0, 52'(random64())};
      5: return {sign, 11'd0, 52'd1};
      6: return random64();
      default: return random_normal();
    endcase
  endfunction

  function automatic logic [56:0] random_half();
    case ($urandom_range(0, 5))
      0: return '0;
      1: return '1;
      2: return 57'd1 << $urandom_range(0, 56);
      default: return 57'(random64()) | (57'(1'($urandom)) << 56);
    endcase
  endfunction

  // inputs for the coming edge
  // The bench predicts a binary128 product always, and a binary64 result only for an exact
  // op (a x 1.0 + 0, or a x 1.0 with the addend off), since it has no reference model.
  task automatic present(bit reset, bit op, bit wide, bit fill);
    logic [113:0] product;
    core_rst_sync_n = !reset;
    in_valid = op;
    in_fp128 = wide;
    in_rm = 2'($urandom);
    in_add_off = 1'($urandom_range(0, 3) == 0);
    in_a = random_operand();
    in_b = random_operand();
    in_c = random_operand();
    next_exact = 0;
    if (wide) begin
      in_a = {7'($urandom), random_half()};
      in_b = {7'($urandom), random_half()};
      product = 114'(in_a[56:0]) * 114'(in_b[56:0]);
      next_pp = product;
    end else if ($urandom_range(0, 2) == 0) begin
      in_a = random_normal();
      in_b = ONE64;
      in_c = {1'($urandom), 63'd0};
      next_exact = 1;
      next_out = in_a;
    end
    fill_in_valid = fill;
    fill_in_data = {random64(), random64(), random64(), random64()};
    fill_in_ecc = $urandom;
  endtask

  // Reading of the hold rules around a reset. An edge at which core_rst_sync_n is low opens
  // every stage gate so that the stages flush, so out_data and pp_data are not held at it,
  // and fill_out_valid must be low after it. Every op taken before such an edge is dropped,
  // and an op offered at it is ignored, so none of these may change an output later. From
  // the first edge with the reset high the rules hold in full: that edge takes an op as E2,
  // and the outputs hold until an op taken at or after it reaches E5 or E8.
  // The flush moves the inputs through the stages as an ungated pipeline would, so from the
  // fourth edge in a row with the reset low pp_data is the product of the halves presented
  // three edges before, when in_fp128 was high there. This is judged after the first release.
  task automatic check_edge(bit reset, bit op, bit wide, bit fill, logic [255:0] data, logic [31:0] ecc);
    int slot;
    int pp_slot;
    int out_slot;
    edge_count++;
    slot = edge_count % RING;
    pp_slot = (edge_count + RING - PP_EDGES) % RING;
    out_slot = (edge_count + RING - OUT_EDGES) % RING;

    if (reset) begin
      for (int age = 1; age <= OUT_EDGES; age++) begin
        int older = (edge_count + RING - age) % RING;
        if (taken[older] && (narrow[older] || age <= PP_EDGES))
          ops_dropped++;
      end
      for (int i = 0; i < RING; i++) begin
        taken[i] = 0;
        narrow[i] = 0;
        exact[i] = 0;
      end
      if (op)
        ops_ignored++;
      if (released && fill_out_valid !== 1'b0)
        fail($sformatf("fill_out_valid is %b after an edge in reset", fill_out_valid));

      // flush
      reset_run++;
      if (released && reset_run >= 1 + PP_EDGES && presented_wide[pp_slot]) begin
        flushes_checked++;
        if (pp_data !== expected_pp[pp_slot])
          fail($sformatf("pp_data %h after an edge in reset, expected the flushed product %h", pp_data,
                         expected_pp[pp_slot]));
      end
    end else begin
      released = 1;
      reset_run = 0;
      checked_edges++;

      // E5
      if (taken[pp_slot]) begin
        if (!narrow[pp_slot]) begin
          products_checked++;
          if (pp_data !== expected_pp[pp_slot])
            fail($sformatf("pp_data %h, expected %h", pp_data, expected_pp[pp_slot]));
        end
      end else if (pp_data !== pp_before) begin
        fail($sformatf("pp_data changed from %h to %h at an edge that loads E5 of no op", pp_before, pp_data));
      end

      // E8
      if (narrow[out_slot]) begin
        if (exact[out_slot]) begin
          results_checked++;
          if ({out_data, out_flags} !== {expected_out[out_slot], 4'b0})
            fail($sformatf("out_data %h out_flags %b, expected %h flags 0000", out_data, out_flags,
                           expected_out[out_slot]));
        end
      end else if ({out_data, out_flags} !== out_before) begin
        fail($sformatf("out_data or out_flags changed from %h %b to %h %b at an edge that loads E8 of no binary64 op",
                       out_before[67:4], out_before[3:0], out_data, out_flags));
      end

      // fill bus, one stage
      if (fill_out_valid !== fill)
        fail($sformatf("fill_out_valid is %b, expected %b", fill_out_valid, fill));
      if (fill_out_data !== data || fill_out_ecc !== ecc)
        fail($sformatf("fill_out data %h ecc %h, expected %h ecc %h", fill_out_data, fill_out_ecc, data, ecc));
      if (fill)
        beats_passed++;

      if (op)
        ops_taken++;
    end

    taken[slot] = !reset && op;
    narrow[slot] = !reset && op && !wide;
    exact[slot] = !reset && op && !wide && next_exact;
    expected_out[slot] = next_out;
    expected_pp[slot] = next_pp;
    presented_wide[slot] = wide;
    pp_before = pp_data;
    out_before = {out_data, out_flags};
  endtask

  // one cycle: judge the edge that ended the last one, then present the next inputs
  task automatic step(bit reset, bit op, bit wide, bit fill);
    bit sampled_reset = !core_rst_sync_n;
    bit sampled_op = in_valid;
    bit sampled_wide = in_fp128;
    bit sampled_fill = fill_in_valid;
    logic [255:0] sampled_data = fill_in_data;
    logic [31:0] sampled_ecc = fill_in_ecc;
    @(negedge core_clk);
    check_edge(sampled_reset, sampled_op, sampled_wide, sampled_fill, sampled_data, sampled_ecc);
    present(reset, op, wide, fill);
  endtask

  task automatic reset_pulse(int cycles);
    resets_done++;
    if (cycles == 4)
      short_resets++;
    for (int i = 0; i < cycles; i++)
      step(1, 1'($urandom), $urandom_range(0, 3) != 0, 1'($urandom));
  endtask

  // traffic of one round: bursts of back-to-back ops, random spacing and long idle gaps
  task automatic traffic(int cycles);
    int done = 0;
    while (done < cycles) begin
      int length;
      int kind = $urandom_range(0, 5);
      length = (kind == 0) ? $urandom_range(10, 30) : $urandom_range(3, 16);
      for (int i = 0; i < length; i++) begin
        bit op;
        case (kind)
          0: op = 0;
          1, 2: op = 1;
          default: op = ($urandom_range(0, 2) == 0);
        endcase
        step(0, op, $urandom_range(0, 3) == 0, $urandom_range(0, 2) != 0);
      end
      done += length;
    end
  endtask

  // binary64 ops back to back up to the reset, so that every stage holds one
  task automatic burst(int cycles, bit mixed);
    for (int i = 0; i < cycles; i++)
      step(0, 1, mixed && $urandom_range(0, 3) == 0, 1'($urandom));
  endtask

  initial begin
    #0.001;
    forever begin
      core_clk = 1'b1;
      #(period / 2.0);
      core_clk = 1'b0;
      #(period / 2.0);
    end
  end

  initial begin
    real limit_ns;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    limit_ns = watchdog_us * 1000.0;
    #(limit_ns);
    $display("ERROR watchdog: not finished after %0.0f ns", limit_ns);
    $display("BENCH FAIL");
    $error("fma_lane_tb watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($urandom(seed));
    $display("seed %0d period %0.3f ns", seed, period);
    for (int i = 0; i < RING; i++) begin
      taken[i] = 0;
      narrow[i] = 0;
      exact[i] = 0;
      expected_out[i] = '0;
      expected_pp[i] = '0;
      presented_wide[i] = 0;
    end
    scan_en = 1'b0;
    scan_in = '0;
    present(1, 1'($urandom), 1'($urandom), 1'($urandom));

    reset_pulse($urandom_range(4, 9));

    for (int round = 0; round < ROUNDS; round++) begin
      traffic($urandom_range(ROUND_MIN_CYCLES, ROUND_MAX_CYCLES));
      burst($urandom_range(6, 9), round % 2 == 1);

      // A reset of exactly four edges leaves an op tracking bit that lost its reset on the
      // E8 stage at the release, so half of the resets are that short.
      reset_pulse(round % 2 == 0 ? 4 : $urandom_range(4, 8));
    end
    traffic(ROUND_MIN_CYCLES);
    for (int i = 0; i < DRAIN_CYCLES; i++)
      step(0, 0, 0, 0);
    step(0, 0, 0, 0);

    $display("edges %0d checked %0d, resets %0d (%0d of four edges)", edge_count, checked_edges, resets_done,
             short_resets);
    $display("ops taken %0d, ignored in reset %0d, dropped by reset %0d; results checked %0d, products checked %0d, flushed products checked %0d, fill beats %0d",
             ops_taken, ops_ignored, ops_dropped, results_checked, products_checked, flushes_checked, beats_passed);
    if (checked_edges == 0 || ops_taken == 0 || ops_ignored == 0 || ops_dropped == 0 || results_checked == 0 ||
        products_checked == 0 || flushes_checked == 0 || beats_passed == 0)
      fail("a round did not run as planned");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fma_lane_tb failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
