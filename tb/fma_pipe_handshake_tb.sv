`timescale 1ns/1ps

module fma_pipe_handshake_tb;

  localparam int ERROR_LIMIT = 20;
  localparam int TRANSFER_LIMIT = 200;
  localparam int SERVICE_LIMIT = 400;
  localparam int READY_LIMIT = 2000;
  localparam int LATER_CYCLES = 40;
  localparam int LONG_RESET_CYCLES = 60;
  localparam real FABRIC_START = 0.3;
  localparam real EDGE_GUARD = 0.02;
  localparam real CUT_STEP = 0.3;

  localparam logic [7:0] LANE_DISABLE = 8'h00;
  localparam logic [7:0] FLAGS = 8'h04;
  localparam logic [7:0] STATUS = 8'h08;

  localparam int EITHER = 0;
  localparam int MUST_OKAY = 1;
  localparam int MUST_ERROR = 2;

  // operand kinds of a lane, each with a known result and flag nibble
  localparam int EXACT = 0;
  localparam int INEXACT = 1;
  localparam int INVALID = 2;
  localparam int OVERFLOW = 3;
  localparam int UNDERFLOW = 4;

  localparam logic [63:0] ONE64 = 64'h3FF0_0000_0000_0000;
  localparam logic [63:0] TWO64 = 64'h4000_0000_0000_0000;
  localparam logic [63:0] TWO_TO_MINUS_60 = 64'h3C30_0000_0000_0000;
  localparam logic [63:0] TWO_TO_MINUS_100 = 64'h39B0_0000_0000_0000;
  localparam logic [63:0] TWO_TO_MINUS_1000 = 64'h0170_0000_0000_0000;
  localparam logic [63:0] LARGEST64 = 64'h7FEF_FFFF_FFFF_FFFF;
  localparam logic [63:0] INF64 = 64'h7FF0_0000_0000_0000;
  localparam logic [63:0] NAN64 = 64'h7FF8_0000_0000_0000;

  // settings
  string test = "served";
  int  seed = 1;
  real core_period = 0.943;
  real fabric_period = 2.5;
  real watchdog_us = 200.0;
  real core_high;
  real core_low_time;
  real fabric_high;
  real fabric_low;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;

  // dut ports
  logic         iss_valid = 1'b0;
  logic [2:0]   iss_op = '0;
  logic [1:0]   iss_rm = '0;
  logic [7:0]   iss_lane_mask = '0;
  logic [6:0]   iss_tag = '0;
  logic [511:0] iss_src_a = '0;
  logic [511:0] iss_src_b = '0;
  logic [511:0] iss_src_c = '0;
  logic         res_valid;
  logic [6:0]   res_tag;
  logic [511:0] res_data;
  logic [31:0]  res_flags;
  logic         fill_out_valid;
  logic [255:0] fill_out_data;
  logic [31:0]  fill_out_ecc;
  logic         ahb_hsel = 1'b0;
  logic [31:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         core_ready;
  logic [40:0]  scan_out;

  // the block is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  fma_pipe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .core_ready     (core_ready),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (41'd0),
    .scan_out       (scan_out),
    .iss_valid      (iss_valid),
    .iss_op         (iss_op),
    .iss_fmt        (1'b0),
    .iss_rm         (iss_rm),
    .iss_lane_mask  (iss_lane_mask),
    .iss_tag        (iss_tag),
    .iss_src_a      (iss_src_a),
    .iss_src_b      (iss_src_b),
    .iss_src_c      (iss_src_c),
    .iss_mem_sel    (2'd0),
    .iss_mem_entry  (6'd0),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .res_flags      (res_flags),
    .ldw_valid      (1'b0),
    .ldw_entry      (6'd0),
    .ldw_data       (512'd0),
    .ldw_mask       (64'd0),
    .fill_in_valid  (1'b0),
    .fill_in_data   (256'd0),
    .fill_in_ecc    (32'd0),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .fill_out_ecc   (fill_out_ecc),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  typedef struct {
    bit          write;
    logic [7:0]  offset;
    logic [31:0] wdata;
    bit          error;
    logic [31:0] rdata;
    realtime     address_time;
    realtime     end_time;
    int          waits;
  } transfer_t;

  // registers as the accesses and ops so far leave them
  logic [7:0]  disable_model = '0;
  logic [31:0] flags_model = '0;
  logic [1:0]  status_model = '0;

  // last core reset, as driven
  bit      core_low = 0;
  realtime core_fall_time = -1.0;
  realtime core_rise_time = -1.0;

  // core reset driver, started by request_core_reset
  event reset_request;
  bit   reset_busy = 0;
  int   request_edges;
  real  request_delay;
  real  request_hold;

  // counts
  int errors = 0;
  int transfers = 0;
  int okay_transfers = 0;
  int error_transfers = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  int ops = 0;
  int cut_writes = 0;
  int cut_writes_okay = 0;
  int held_writes = 0;
  int held_writes_okay = 0;
  // interface, Both resets: resets at most three core cycles apart may or may not clear
  // LANE_DISABLE, so the first read after such resets may also return 0
  bit disable_may_clear = 0;
  int disable_cleared = 0;
  int cut_reads = 0;
  int reads_before_fall = 0;
  int reads_cut_okay = 0;
  int reads_cut_error = 0;
  int first_edge_probes = 0;
  int served_probes = 0;
  int refused_probes = 0;
  int held_served = 0;
  int late_reads = 0;
  int lane_checks = 0;
  int exercises = 0;

  function automatic void finish_run();
    $display("%0s: %0d transfers (%0d OKAY, %0d ERROR), %0d core resets, %0d fabric resets, %0d ops",
             test, transfers, okay_transfers, error_transfers, core_resets, fabric_resets, ops);
    if (test == "write_cut")
      $display("write_cut: %0d writes sampled at the first edge after the fall, %0d ended OKAY; %0d read-backs some cycles later",
               cut_writes, cut_writes_okay, late_reads);
    if (test == "fabric_hold")
      $display("fabric_hold: %0d writes held over a fabric reset release with the core reset falling before F+2, %0d ended OKAY; %0d read-backs some cycles later; LANE_DISABLE cleared by the close resets %0d times",
               held_writes, held_writes_okay, late_reads, disable_cleared);
    if (test == "read_cut")
      $display("read_cut: %0d reads, %0d OKAY before the fall, %0d OKAY after it, %0d ERROR",
               cut_reads, reads_before_fall, reads_cut_okay, reads_cut_error);
    if (test == "served")
      $display("served: %0d accesses at the first edge after a core reset release, %0d later accesses OKAY and %0d ERROR before the fifth edge, %0d held accesses after a fabric reset",
               first_edge_probes, served_probes, refused_probes, held_served);
    $display("register exercises %0d, lane checks %0d, %0.0f ns, errors %0d", exercises, lane_checks, $realtime,
             errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("fma_pipe_handshake_tb failed with %0d errors", errors);
    end
    $finish;
  endfunction

  // fabric edges are numbered from 1, the first at FABRIC_START
  function automatic int edges_by(realtime t);
    real position;
    int whole;
    if (t < FABRIC_START)
      return 0;
    position = (t - FABRIC_START) / (fabric_high + fabric_low) + 1.0e-6;
    whole = int'(position);
    if (real'(whole) > position)
      whole--;
    return whole + 1;
  endfunction

  function automatic realtime edge_time(int number);
    return FABRIC_START + real'(number - 1) * (fabric_high + fabric_low);
  endfunction

  function automatic real distance_to_edge(realtime t);
    real from_last = t - edge_time(edges_by(t));
    real to_next = edge_time(edges_by(t) + 1) - t;
    return (from_last < to_next) ? from_last : to_next;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    $display("ERROR %0.3f ns fabric edge %0d: %0s", $realtime, edges_by($realtime), message);
    if (errors == ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic string register_name(logic [7:0] offset);
    case (offset)
      LANE_DISABLE: return "LANE_DISABLE";
      FLAGS: return "FLAGS";
      STATUS: return "STATUS";
      default: return $sformatf("offset %02h", offset);
    endcase
  endfunction

  function automatic string describe(transfer_t t);
    if (t.write)
      return $sformatf("write of %08h to %0s", t.wdata, register_name(t.offset));
    return $sformatf("read of %0s", register_name(t.offset));
  endfunction

  function automatic logic [31:0] model_value(logic [7:0] offset);
    case (offset)
      LANE_DISABLE: return {24'd0, disable_model};
      FLAGS: return flags_model;
      STATUS: return {30'd0, status_model};
      default: return 32'd0;
    endcase
  endfunction

  function automatic void apply_write(transfer_t t);
    case (t.offset)
      LANE_DISABLE: disable_model = t.wdata[7:0];
      FLAGS: flags_model = flags_model & ~t.wdata;
      STATUS: status_model = status_model & ~t.wdata[1:0];
      default: ;
    endcase
  endfunction

  // after a wrong read the model takes the value read, so that one fault is reported once
  function automatic void resync(transfer_t t);
    case (t.offset)
      LANE_DISABLE: disable_model = t.rdata[7:0];
      FLAGS: flags_model = t.rdata;
      STATUS: status_model = t.rdata[1:0];
      default: ;
    endcase
  endfunction

  // where an address phase lies against the last core reset
  function automatic string reset_relation(realtime sampled);
    if (core_fall_time < 0.0 || sampled < core_fall_time)
      return "before the last core reset";
    if (core_low || sampled < core_rise_time)
      return $sformatf("at edge %0d after core_rst_n fell", edges_by(sampled) - edges_by(core_fall_time));
    return $sformatf("at edge %0d after core_rst_n rose", edges_by(sampled) - edges_by(core_rise_time));
  endfunction

  // an access sampled during a core reset or at the first fabric edge after its release ends
  // ERROR, one sampled at the fifth edge after the release or later is served, and one sampled
  // before the fall may end either way
  function automatic int required_response(realtime sampled);
    int sampled_edge = edges_by(sampled);
    if (core_fall_time < 0.0)
      return MUST_OKAY;
    if (sampled < core_fall_time)
      return EITHER;
    if (core_low || sampled < core_rise_time)
      return MUST_ERROR;
    if (sampled_edge <= edges_by(core_rise_time) + 1)
      return MUST_ERROR;
    if (sampled_edge >= edges_by(core_rise_time) + 5)
      return MUST_OKAY;
    return EITHER;
  endfunction

  // response against the reset rules, then the effect of an OKAY against the model
  function automatic void judge(string name, transfer_t t, realtime sampled);
    int required = required_response(sampled);
    if (required == MUST_OKAY && t.error)
      fail($sformatf("%0s: %0s sampled %0s ended ERROR", name, describe(t), reset_relation(sampled)));
    if (required == MUST_ERROR && !t.error)
      fail($sformatf("%0s: %0s sampled %0s ended OKAY, expected ERROR", name, describe(t),
                     reset_relation(sampled)));
    if (t.error || required == MUST_ERROR)
      return;
    if (t.write) begin
      apply_write(t);
    end else if (t.offset == LANE_DISABLE && disable_may_clear && t.rdata === 32'd0) begin
      disable_model = 8'd0;
      disable_may_clear = 0;
      disable_cleared++;
    end else if (t.rdata !== model_value(t.offset)) begin
      fail($sformatf("%0s: %0s sampled %0s returned %08h, expected %08h", name, describe(t),
                     reset_relation(sampled), t.rdata, model_value(t.offset)));
      resync(t);
    end
    if (!t.write && t.offset == LANE_DISABLE)
      disable_may_clear = 0;
  endfunction

  task automatic core_fall();
    core_rst_n = 1'b0;
    core_low = 1;
    core_fall_time = $realtime;
    core_resets++;
    flags_model = '0;
    status_model = '0;
  endtask

  task automatic core_rise();
    core_rst_n = 1'b1;
    core_low = 0;
    core_rise_time = $realtime;
  endtask

  // four cycles of its own clock at least, and longer than one cycle of the other clock
  function automatic real reset_hold(int cycles);
    real hold = real'(cycles) * core_period;
    if (hold < 1.25 * fabric_period)
      hold = 1.25 * fabric_period;
    return hold;
  endfunction

  function automatic int fabric_reset_cycles();
    int cycles = int'(core_period / fabric_period) + 2;
    return (cycles < 4) ? 4 : cycles;
  endfunction

  // core_rst_n falls delay ns after the given number of rising fabric edges, counted from now,
  // and rises hold ns later; a rise too close to a fabric edge is moved off it
  task automatic request_core_reset(int edges, real delay, real hold);
    if (reset_busy) begin
      fail("bench: core reset requested while one is running");
      finish_run();
    end
    request_edges = edges;
    request_delay = delay;
    request_hold = hold;
    reset_busy = 1;
    -> reset_request;
  endtask

  initial begin
    forever begin
      real hold;
      @(reset_request);
      repeat (request_edges) @(posedge fabric_clk);
      #(request_delay);
      core_fall();
      hold = request_hold;
      if (distance_to_edge($realtime + hold) < EDGE_GUARD)
        hold += 0.05;
      #(hold);
      core_rise();
      reset_busy = 0;
    end
  end

  // one transfer, driven in the low phase of fabric_clk; returns just after the edge that
  // ends the data phase
  task automatic run_transfer(input bit write, input logic [7:0] offset, input logic [31:0] data,
                              output transfer_t t);
    logic ready;
    logic response;
    bit unknown_seen = 0;
    t.write = write;
    t.offset = offset;
    t.wdata = data;
    t.error = 0;
    t.rdata = 'x;
    t.waits = 0;
    if (fabric_clk !== 1'b0)
      fail("bench: transfer started in the high phase of fabric_clk");

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {24'($urandom), offset};
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    ready = ahb_hreadyout;
    @(posedge fabric_clk);
    while (ready !== 1'b1) begin
      if (ready !== 1'b0 && !unknown_seen) begin
        fail($sformatf("ahb_hreadyout is %b before the address phase of a %0s", ready, describe(t)));
        unknown_seen = 1;
      end
      t.waits++;
      if (t.waits > TRANSFER_LIMIT) begin
        fail($sformatf("%0s: address phase not taken after %0d cycles", describe(t), TRANSFER_LIMIT));
        finish_run();
      end
      @(negedge fabric_clk);
      ready = ahb_hreadyout;
      @(posedge fabric_clk);
    end
    t.address_time = $realtime;
    transfers++;

    // data phase, ended by OKAY or by the two-cycle ERROR
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    forever begin
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if (ready === 1'b1 && response === 1'b0) begin
        t.rdata = ahb_hrdata;
        break;
      end
      if (ready === 1'b0 && response === 1'b1) begin
        @(posedge fabric_clk);
        @(negedge fabric_clk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
          fail($sformatf("%0s: second cycle of the ERROR response has ahb_hreadyout %b ahb_hresp %b",
                         describe(t), ahb_hreadyout, ahb_hresp));
        t.error = 1;
        break;
      end
      if (ready === 1'b1 && response === 1'b1) begin
        fail($sformatf("%0s: ERROR response without its first cycle", describe(t)));
        t.error = 1;
        break;
      end
      if ((ready !== 1'b0 || response !== 1'b0) && !unknown_seen) begin
        fail($sformatf("%0s: ahb_hreadyout %b ahb_hresp %b in the data phase", describe(t), ready, response));
        unknown_seen = 1;
      end
      t.waits++;
      if (t.waits > TRANSFER_LIMIT) begin
        fail($sformatf("%0s sampled %0s: no response after %0d wait states", describe(t),
                       reset_relation(t.address_time), TRANSFER_LIMIT));
        finish_run();
      end
      @(posedge fabric_clk);
      @(negedge fabric_clk);
    end
    @(posedge fabric_clk);
    t.end_time = $realtime;
    if (t.error)
      error_transfers++;
    else
      okay_transfers++;
  endtask

  // Every transfer runs in the one process below, so that the simulator builds its code once
  // and not at each call.
  bit          transfer_request = 0;
  bit          transfer_done = 0;
  bit          transfer_write;
  logic [7:0]  transfer_offset;
  logic [31:0] transfer_data;
  transfer_t   transfer_result;

  task automatic transfer(input bit write, input logic [7:0] offset, input logic [31:0] data,
                          output transfer_t t);
    transfer_write = write;
    transfer_offset = offset;
    transfer_data = data;
    transfer_request = 1;
    wait (transfer_done);
    t = transfer_result;
    transfer_request = 0;
    wait (!transfer_done);
  endtask

  initial begin
    transfer_t t;
    forever begin
      wait (transfer_request);
      run_transfer(transfer_write, transfer_offset, transfer_data, t);
      transfer_result = t;
      transfer_done = 1;
      wait (!transfer_request);
      transfer_done = 0;
    end
  end

  task automatic access(bit write, logic [7:0] offset, logic [31:0] data, output transfer_t t);
    @(negedge fabric_clk);
    transfer(write, offset, data, t);
  endtask

  task automatic checked_access(string name, bit write, logic [7:0] offset, logic [31:0] data,
                                output transfer_t t);
    access(write, offset, data, t);
    judge(name, t, t.address_time);
  endtask

  // reads of LANE_DISABLE, back to back, until one sampled after the release is served
  task automatic await_service(string name);
    transfer_t t;
    for (int i = 0; ; i++) begin
      if (i >= SERVICE_LIMIT) begin
        fail($sformatf("%0s: no access served in %0d tries after the core reset", name, SERVICE_LIMIT));
        finish_run();
      end
      checked_access(name, 0, LANE_DISABLE, 32'd0, t);
      if (!t.error && !core_low && t.address_time > core_rise_time)
        break;
    end
  endtask

  // returns in the low phase before the fifth fabric edge after the last release, or later
  task automatic pass_fifth_edge();
    while (core_low)
      @(posedge fabric_clk);
    while (edges_by($realtime) < edges_by(core_rise_time) + 4)
      @(posedge fabric_clk);
  endtask

  task automatic read_disable_later(string name);
    transfer_t t;
    checked_access(name, 0, LANE_DISABLE, 32'd0, t);
    checked_access(name, 0, LANE_DISABLE, 32'd0, t);
    repeat (LATER_CYCLES) @(posedge fabric_clk);
    checked_access(name, 0, LANE_DISABLE, 32'd0, t);
    late_reads++;
  endtask

  // lane operands, and result and flags under round to nearest
  function automatic logic [63:0] operand_a(int kind);
    case (kind)
      INVALID: return 64'd0;
      OVERFLOW: return LARGEST64;
      UNDERFLOW: return TWO_TO_MINUS_1000;
      default: return ONE64;
    endcase
  endfunction

  function automatic logic [63:0] operand_b(int kind);
    case (kind)
      INVALID: return INF64;
      OVERFLOW: return TWO64;
      UNDERFLOW: return TWO_TO_MINUS_100;
      default: return ONE64;
    endcase
  endfunction

  function automatic logic [63:0] operand_c(int kind);
    case (kind)
      INEXACT: return TWO_TO_MINUS_60;
      INVALID: return ONE64;
      default: return 64'd0;
    endcase
  endfunction

  function automatic logic [67:0] lane_result(int kind);
    case (kind)
      INEXACT: return {4'b1000, ONE64};
      INVALID: return {4'b0001, NAN64};
      OVERFLOW: return {4'b1010, INF64};
      UNDERFLOW: return {4'b1100, 64'd0};
      default: return {4'b0000, ONE64};
    endcase
  endfunction

  // one binary64 op, issued once core_ready is 1, with its result checked in cycle t+9
  task automatic issue_op(string name, logic [2:0] code, logic [7:0] mask, int kinds [8]);
    logic [511:0] expected_data = '0;
    logic [31:0] expected_flags = '0;
    logic [7:0] active = mask & ~disable_model;
    logic [6:0] tag = 7'(ops);
    int waited = 0;
    @(negedge core_clk);
    while (core_ready !== 1'b1) begin
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("%0s: core_ready not 1 after %0d core cycles", name, READY_LIMIT));
        finish_run();
      end
      @(negedge core_clk);
    end
    iss_valid = 1'b1;
    iss_op = code;
    iss_rm = 2'd0;
    iss_lane_mask = mask;
    iss_tag = tag;
    for (int k = 0; k < 8; k++) begin
      logic [67:0] lane = lane_result(kinds[k]);
      iss_src_a[64*k +: 64] = operand_a(kinds[k]);
      iss_src_b[64*k +: 64] = operand_b(kinds[k]);
      iss_src_c[64*k +: 64] = operand_c(kinds[k]);
      if (active[k]) begin
        expected_data[64*k +: 64] = lane[63:0];
        expected_flags[4*k +: 4] = lane[67:64];
      end
    end
    ops++;
    @(negedge core_clk);
    iss_valid = 1'b0;
    repeat (8) @(negedge core_clk);
    if (res_valid !== 1'b1 || res_tag !== tag) begin
      fail($sformatf("%0s: res_valid %b tag %0d in cycle t+9 of op tag %0d", name, res_valid, res_tag, tag));
    end else begin
      for (int k = 0; k < 8; k++)
        if (res_data[64*k +: 64] !== expected_data[64*k +: 64] || res_flags[4*k +: 4] !== expected_flags[4*k +: 4])
          fail($sformatf("%0s: op tag %0d lane %0d result %h flags %b, expected %h flags %b with LANE_DISABLE %02h",
                         name, tag, k, res_data[64*k +: 64], res_flags[4*k +: 4], expected_data[64*k +: 64],
                         expected_flags[4*k +: 4], disable_model));
    end
    flags_model |= expected_flags;
    if ((mask & disable_model) != 8'd0)
      status_model[0] = 1'b1;
    if (code == 3'd6 || code == 3'd7)
      status_model[1] = 1'b1;
  endtask

  // an op on every lane with an exact result, so that each lane shows whether it is disabled
  task automatic check_lanes(string name);
    int kinds [8];
    for (int k = 0; k < 8; k++)
      kinds[k] = EXACT;
    issue_op(name, 3'd0, 8'hFF, kinds);
    lane_checks++;
  endtask

  // an op of a reserved code on every lane that raises a flag in each enabled lane
  task automatic raise_sticky(string name);
    int kinds [8];
    for (int k = 0; k < 8; k++)
      kinds[k] = $urandom_range(INEXACT, UNDERFLOW);
    issue_op(name, 3'($urandom_range(6, 7)), 8'hFF, kinds);
  endtask

  // once accesses are served, a write and a read of every register, each with its effect
  task automatic exercise_registers(string name);
    transfer_t t;
    logic [7:0] value;
    pass_fifth_edge();
    value = 8'($urandom);
    if (value == 8'hFF)
      value = 8'h7F;
    checked_access(name, 1, LANE_DISABLE, {24'($urandom), value}, t);
    checked_access(name, 0, LANE_DISABLE, 32'd0, t);
    checked_access(name, 0, FLAGS, 32'd0, t);
    checked_access(name, 0, STATUS, 32'd0, t);
    raise_sticky(name);
    checked_access(name, 0, FLAGS, 32'd0, t);
    checked_access(name, 0, STATUS, 32'd0, t);
    checked_access(name, 1, FLAGS, $urandom, t);
    checked_access(name, 0, FLAGS, 32'd0, t);
    checked_access(name, 1, STATUS, {30'($urandom), 2'($urandom_range(1, 2))}, t);
    checked_access(name, 0, STATUS, 32'd0, t);
    exercises++;
  endtask

  // LANE_DISABLE set to a value with some lanes disabled and some enabled, and read back
  task automatic set_disable(string name, logic [7:0] value);
    transfer_t t;
    checked_access(name, 1, LANE_DISABLE, {24'($urandom), value}, t);
    if (t.error)
      fail($sformatf("%0s: setup write of LANE_DISABLE ended ERROR", name));
    checked_access(name, 0, LANE_DISABLE, 32'd0, t);
  endtask

  function automatic logic [7:0] mixed_lanes();
    logic [7:0] value;
    do
      value = 8'($urandom);
    while (value == 8'h00 || value == 8'hFF);
    return value;
  endfunction

  function automatic real fraction_of_fabric(real nominal);
    return nominal * fabric_period / 2.5;
  endfunction

  // both resets together, the power-on reset, which also clears LANE_DISABLE
  task automatic power_on(string name);
    int cycles = int'(4.0 * core_period / fabric_period) + 2;
    if (cycles < 6)
      cycles = 6;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_resets++;
    core_fall();
    disable_model = '0;
    repeat (cycles) @(negedge fabric_clk);
    #(fabric_low / 2.0);
    fabric_rst_n = 1'b1;
    core_rise();
    repeat (2) @(posedge fabric_clk);
    await_service(name);
  endtask

  // fabric_rst_n falls after a falling edge and rises in the middle of a low phase, so that F
  // is the next rising edge; returns at the rise
  task automatic fabric_reset_pulse(string name);
    int cycles = fabric_reset_cycles();
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_resets++;
    for (int i = 0; i < cycles; i++) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("%0s: ahb_hreadyout %b ahb_hresp %b during the fabric reset", name, ahb_hreadyout,
                       ahb_hresp));
    end
    #(fabric_low / 2.0);
    fabric_rst_n = 1'b1;
  endtask

  // write_cut
  task automatic write_cut_once(int cycles, real before_edge);
    string name = "write_cut";
    logic [7:0] old_value = mixed_lanes();
    logic [7:0] new_value;
    transfer_t t;
    do
      new_value = mixed_lanes();
    while (new_value == old_value);
    $display("write_cut %0d: core reset of %0d core cycles falling %0.2f ns before the edge that samples a write of %02h over %02h",
             cut_writes, cycles, before_edge, new_value, old_value);
    set_disable(name, old_value);

    @(negedge fabric_clk);
    request_core_reset(1, fabric_high + fabric_low - before_edge, reset_hold(cycles));
    @(negedge fabric_clk);
    transfer(1, LANE_DISABLE, {24'($urandom), new_value}, t);
    cut_writes++;
    if (edges_by(t.address_time) != edges_by(core_fall_time) + 1 || core_fall_time > t.address_time)
      fail("bench: the write was not sampled at the first edge after the fall");
    if (!t.error)
      cut_writes_okay++;
    judge(name, t, t.address_time);

    await_service(name);
    read_disable_later(name);
    check_lanes(name);
    exercise_registers(name);
  endtask

  task automatic run_write_cut();
    int phases = 7;
    for (int cycles = 4; cycles <= 8; cycles++)
      for (int p = 0; p < phases; p++)
        write_cut_once(cycles, fraction_of_fabric(0.1 + 0.38 * real'(p)) + 0.01 * real'($urandom_range(0, 4)));
    for (int p = 0; p < 3; p++)
      write_cut_once(LONG_RESET_CYCLES, fraction_of_fabric(0.3 + 0.9 * real'(p)));
    if (cut_writes != 5 * phases + 3)
      fail("write_cut: not every planned write ran");
  endtask

  // fabric_hold: the write is held to F+2, and core_rst_n falls between F+1 and F+2
  task automatic fabric_hold_once(int cycles, real after_edge, bit at_first_edge);
    string name = "fabric_hold";
    logic [7:0] old_value = mixed_lanes();
    logic [7:0] new_value;
    realtime release_time;
    realtime taken_time;
    int first_edge;
    transfer_t t;
    do
      new_value = mixed_lanes();
    while (new_value == old_value);
    $display("fabric_hold %0d: write of %02h over %02h sampled at F%0s, core reset of %0d core cycles falling %0.2f ns after F+1",
             held_writes, new_value, old_value, at_first_edge ? "" : "+1", cycles, after_edge);
    set_disable(name, old_value);

    fabric_reset_pulse(name);
    release_time = $realtime;
    first_edge = edges_by(release_time) + 1;
    taken_time = edge_time(first_edge + 2);
    request_core_reset(2, after_edge, reset_hold(cycles));
    if (!at_first_edge) begin
      @(posedge fabric_clk);
      @(negedge fabric_clk);
    end
    transfer(1, LANE_DISABLE, {24'($urandom), new_value}, t);
    held_writes++;
    if (edges_by(t.address_time) != first_edge + (at_first_edge ? 0 : 1))
      fail("bench: the write was not sampled at F or F+1 as planned");
    if (core_fall_time < edge_time(first_edge + 1) || core_fall_time > taken_time)
      fail("bench: core_rst_n did not fall between F+1 and F+2");
    if (t.end_time <= taken_time)
      fail($sformatf("%0s: %0s sampled at F%0s ended at edge F+%0d, before F+2", name, describe(t),
                     at_first_edge ? "" : "+1", edges_by(t.end_time) - first_edge));
    if (!t.error)
      held_writes_okay++;
    judge(name, t, taken_time);
    disable_may_clear = core_fall_time - release_time <= 3.0 * core_period;

    await_service(name);
    read_disable_later(name);
    check_lanes(name);
    exercise_registers(name);
  endtask

  task automatic run_fabric_hold();
    for (int i = 0; i < 10; i++)
      fabric_hold_once(4 + i % 5, fraction_of_fabric(0.2 + 0.5 * real'(i % 5)), i % 4 == 3);
    fabric_hold_once(LONG_RESET_CYCLES, fraction_of_fabric(1.1), 0);
    fabric_hold_once(LONG_RESET_CYCLES, fraction_of_fabric(2.3), 1);
    if (held_writes != 12)
      fail("fabric_hold: not every planned write ran");
  endtask

  // read_cut: FLAGS and STATUS are cleared by the reset, so a read that ends OKAY must return
  // the value from before it and not 0
  task automatic read_cut_once(logic [7:0] offset, int edges_after, real offset_ns, int cycles);
    string name = "read_cut";
    logic [31:0] value;
    transfer_t t;
    if (flags_model == 32'd0 || status_model != 2'b11) begin
      set_disable(name, mixed_lanes());
      raise_sticky(name);
    end
    pass_fifth_edge();
    checked_access(name, 0, FLAGS, 32'd0, t);
    checked_access(name, 0, STATUS, 32'd0, t);
    value = model_value(offset);
    if (value == 32'd0 || status_model != 2'b11)
      fail("bench: FLAGS or STATUS did not become nonzero");

    @(negedge fabric_clk);
    request_core_reset(1, real'(edges_after) * (fabric_high + fabric_low) + offset_ns, reset_hold(cycles));
    transfer(0, offset, 32'd0, t);
    cut_reads++;
    wait (core_fall_time > t.address_time);
    if (t.error && t.end_time <= core_fall_time)
      fail($sformatf("%0s: %0s ended ERROR before core_rst_n fell", name, describe(t)));
    if (!t.error) begin
      if (t.end_time <= core_fall_time)
        reads_before_fall++;
      else
        reads_cut_okay++;
      if (t.rdata !== value)
        fail($sformatf("%0s: %0s with core_rst_n falling %0.2f ns after its address phase ended OKAY at edge %0d after the fall with %08h, expected %08h",
                       name, describe(t), core_fall_time - t.address_time,
                       edges_by(t.end_time) - edges_by(core_fall_time), t.rdata, value));
    end else begin
      reads_cut_error++;
    end

    await_service(name);
    exercise_registers(name);
  endtask

  task automatic run_read_cut();
    int steps = int'((fabric_high + fabric_low - 0.1) / CUT_STEP - 0.5) + 1;
    int count = 0;
    for (int edges_after = 2; edges_after <= 4; edges_after++)
      for (int i = 0; i < steps; i++) begin
        read_cut_once((count % 2 == 0) ? FLAGS : STATUS, edges_after, 0.05 + CUT_STEP * real'(i), 4 + count % 5);
        count++;
      end
    if (cut_reads != 3 * steps || cut_reads < 12)
      fail("read_cut: not every planned read ran");
  endtask

  // served
  task automatic served_core_once(int cycles, bit probe_during);
    string name = "served";
    transfer_t t;
    int kind = 0;
    $display("served: core reset of %0d core cycles, %0s", cycles,
             probe_during ? "a read sampled at the first edge after the fall" : "idle bus during the reset");
    @(negedge fabric_clk);
    request_core_reset(1, fraction_of_fabric(0.05) + real'($urandom_range(0, 200)) * fraction_of_fabric(0.012),
                       reset_hold(cycles));
    if (probe_during) begin
      @(negedge fabric_clk);
      transfer(0, 8'(4 * $urandom_range(0, 2)), 32'd0, t);
      judge(name, t, t.address_time);
    end
    wait (!reset_busy);
    if (fabric_clk)
      @(negedge fabric_clk);
    while (kind < 12) begin
      logic [7:0] offset = 8'(4 * (kind % 3));
      bit write = (kind % 4 == 0);
      logic [31:0] data = write ? ((offset == LANE_DISABLE) ? {24'($urandom), 8'($urandom)} : $urandom) : 32'd0;
      int relative;
      if (kind > 0)
        @(negedge fabric_clk);
      transfer(write, offset, data, t);
      relative = edges_by(t.address_time) - edges_by(core_rise_time);
      if (relative == 1)
        first_edge_probes++;
      else if (relative < 5 && t.error)
        refused_probes++;
      else if (relative < 5)
        served_probes++;
      judge(name, t, t.address_time);
      kind++;
    end
    read_disable_later(name);
    check_lanes(name);
    exercise_registers(name);
  endtask

  task automatic served_fabric_once(bit at_first_edge, bit write_first);
    string name = "served";
    transfer_t t;
    realtime taken_time;
    int first_edge;
    logic [7:0] value = 8'($urandom);
    $display("served: fabric reset, %0s sampled at F%0s", write_first ? "a write" : "a read",
             at_first_edge ? "" : "+1");
    fabric_reset_pulse(name);
    first_edge = edges_by($realtime) + 1;
    taken_time = edge_time(first_edge + 2);
    if (!at_first_edge) begin
      @(posedge fabric_clk);
      @(negedge fabric_clk);
    end
    transfer(write_first, write_first ? LANE_DISABLE : 8'(4 * $urandom_range(0, 2)), {24'($urandom), value}, t);
    if (t.end_time <= taken_time)
      fail($sformatf("%0s: %0s sampled at F%0s after a fabric reset ended before F+2", name, describe(t),
                     at_first_edge ? "" : "+1"));
    held_served++;
    judge(name, t, taken_time);
    checked_access(name, 0, LANE_DISABLE, 32'd0, t);
    check_lanes(name);
    exercise_registers(name);
  endtask

  task automatic run_served();
    for (int i = 0; i < 10; i++)
      served_core_once(4 + i % 5, i % 2 == 1);
    served_core_once(LONG_RESET_CYCLES, 1);
    for (int i = 0; i < 4; i++)
      served_fabric_once(i % 2 == 0, i < 2 || i == 3);
    $display("served: power-on reset");
    power_on("served");
    check_lanes("served");
    exercise_registers("served");
    if (first_edge_probes == 0 || held_served != 4)
      fail("served: an access did not run as planned");
  endtask

  task automatic read_settings();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low_time = core_period - core_high;
    fabric_high = real'(int'(fabric_period * 500.0)) / 1000.0;
    fabric_low = fabric_period - fabric_high;
    $display("test %0s seed %0d core period %0.3f ns fabric period %0.3f ns", test, seed, core_period, fabric_period);
  endtask

  initial begin
    #0.001;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low_time);
    end
  end

  initial begin
    #(FABRIC_START);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_high);
      fabric_clk = 1'b0;
      #(fabric_low);
    end
  end

  initial begin
    real limit_ns;
    #0.002;
    limit_ns = watchdog_us * 1000.0;
    #(limit_ns);
    fail($sformatf("watchdog: not finished after %0.0f ns", limit_ns));
    finish_run();
  end

  initial begin
    read_settings();
    #0;
    power_on("power-on");
    check_lanes("power-on");
    if (test == "write_cut")
      run_write_cut();
    else if (test == "fabric_hold")
      run_fabric_hold();
    else if (test == "read_cut")
      run_read_cut();
    else if (test == "served")
      run_served();
    else
      fail($sformatf("unknown test %0s", test));
    repeat (4) @(negedge fabric_clk);
    finish_run();
  end

endmodule
