`timescale 1ns/1ps

module fma_pipe_reset_tb;

  localparam int RING = 16;
  localparam int NEVER = 1 << 30;
  localparam int ERROR_LIMIT = 20;
  localparam int ROUNDS = 6;
  localparam int RESET_MIN_CYCLES = 4;
  localparam int RESET_MAX_CYCLES = 14;
  localparam int QUIET_WRITE_CYCLES = 3;
  localparam int DRAIN_CYCLES = 12;

  localparam logic [63:0] ONE64 = 64'h3FF0_0000_0000_0000;
  localparam logic [63:0] NEG_ZERO64 = 64'h8000_0000_0000_0000;
  localparam logic [63:0] NAN64 = 64'h7FF8_0000_0000_0000;

  localparam logic [2:0] FMADD = 3'd0;
  localparam logic [2:0] FMUL = 3'd4;
  localparam logic [2:0] FADD = 3'd5;

  localparam int KEEP = 0;
  localparam int ASSERT = 1;
  localparam int RELEASE = 2;

  // settings
  int  seed = 1;
  real core_period = 0.943;
  real fabric_period = 2.5;
  real watchdog_us = 20.0;
  real core_high;
  real core_low;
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
  logic         iss_fmt = 1'b0;
  logic [1:0]   iss_rm = '0;
  logic [7:0]   iss_lane_mask = '0;
  logic [6:0]   iss_tag = '0;
  logic [511:0] iss_src_a = '0;
  logic [511:0] iss_src_b = '0;
  logic [511:0] iss_src_c = '0;
  logic [1:0]   iss_mem_sel = '0;
  logic [5:0]   iss_mem_entry = '0;
  logic         res_valid;
  logic [6:0]   res_tag;
  logic [511:0] res_data;
  logic [31:0]  res_flags;
  logic         ldw_valid = 1'b0;
  logic [5:0]   ldw_entry = '0;
  logic [511:0] ldw_data = '0;
  logic [63:0]  ldw_mask = '0;
  logic         fill_in_valid = 1'b0;
  logic [255:0] fill_in_data = '0;
  logic [31:0]  fill_in_ecc = '0;
  logic         fill_out_valid;
  logic [255:0] fill_out_data;
  logic [31:0]  fill_out_ecc;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         core_ready;
  logic [40:0]  scan_out;

  // the AHB-Lite slave stays idle, so the fabric side only runs its clock through the core resets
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
    .iss_fmt        (iss_fmt),
    .iss_rm         (iss_rm),
    .iss_lane_mask  (iss_lane_mask),
    .iss_tag        (iss_tag),
    .iss_src_a      (iss_src_a),
    .iss_src_b      (iss_src_b),
    .iss_src_c      (iss_src_c),
    .iss_mem_sel    (iss_mem_sel),
    .iss_mem_entry  (iss_mem_entry),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_data       (res_data),
    .res_flags      (res_flags),
    .ldw_valid      (ldw_valid),
    .ldw_entry      (ldw_entry),
    .ldw_data       (ldw_data),
    .ldw_mask       (ldw_mask),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_in_ecc    (fill_in_ecc),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data),
    .fill_out_ecc   (fill_out_ecc),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (32'd0),
    .ahb_htrans     (2'b00),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b010),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // one cycle of stimulus on the core-clock ports
  typedef struct {
    bit           issue;
    logic [2:0]   op;
    logic [1:0]   rm;
    logic [7:0]   mask;
    logic [6:0]   tag;
    logic [1:0]   mem_sel;
    logic [5:0]   mem_entry;
    logic [511:0] a;
    logic [511:0] b;
    logic [511:0] c;
    bit           write;
    logic [5:0]   write_entry;
    logic [511:0] write_data;
    logic [63:0]  write_mask;
    bit           fill;
    logic [255:0] fill_data;
    logic [31:0]  fill_ecc;
  } stimulus_t;

  // outputs due after each edge, by edge number modulo RING
  bit           result_due [RING];
  logic [6:0]   result_tag [RING];
  logic [511:0] result_data [RING];
  logic [31:0]  result_flags [RING];
  int           result_entry [RING];
  bit           fill_due [RING];
  logic [255:0] fill_data_due [RING];
  logic [31:0]  fill_ecc_due [RING];

  // load buffer content as seen by an op sampled at the next edge
  logic [511:0] content [64];
  bit           known [64];
  int           written [$];
  int           pending_visible [$];
  logic [5:0]   pending_entry [$];
  logic [511:0] pending_data [$];
  logic [63:0]  pending_mask [$];

  // core reset state, in edges of core_clk
  int cycle = 0;
  bit in_reset = 0;
  int ready_from = NEVER;

  // counts
  int errors = 0;
  int ops_accepted = 0;
  int ops_ignored = 0;
  int ops_dropped = 0;
  int results_seen = 0;
  int writes_accepted = 0;
  int writes_ignored = 0;
  int fills_accepted = 0;
  int fills_ignored = 0;
  int fills_dropped = 0;
  int fills_seen = 0;
  int resets_done = 0;
  int first_cycle_ops = 0;

  function automatic void fail(string message);
    errors++;
    if (errors > ERROR_LIMIT)
      return;
    $display("ERROR %0.3f ns edge %0d: %0s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("stopped after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // normal binary64 numbers of either sign over the whole exponent range
  function automatic logic [511:0] random_normals();
    logic [511:0] value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = {1'($urandom), 11'($urandom_range(1, 2046)), 20'($urandom), 32'($urandom)};
    return value;
  endfunction

  function automatic logic [511:0] expand_mask(logic [63:0] mask);
    logic [511:0] bits;
    for (int i = 0; i < 64; i++)
      bits[8*i +: 8] = {8{mask[i]}};
    return bits;
  endfunction

  function automatic logic [63:0] lane_bytes(logic [7:0] lanes);
    logic [63:0] bytes;
    for (int k = 0; k < 8; k++)
      bytes[8*k +: 8] = {8{lanes[k]}};
    return bytes;
  endfunction

  function automatic logic [63:0] random_byte_mask();
    case ($urandom_range(0, 5))
      0: return '1;
      1: return '0;
      2: return lane_bytes(8'($urandom));
      3: return 64'h5555_5555_5555_5555 << $urandom_range(0, 1);
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // The memory operand passes through x * 1.0, 1.0 * x, x * 1.0 + 0, +0 * 1.0 + x or +0 + x
  // exactly, so the result is the entry itself apart from NaNs and the sign of a zero sum.
  // Reserved codes 6 and 7 run as FMADD.
  function automatic logic [67:0] pass_through(logic [63:0] x, logic [2:0] op, logic [1:0] rm);
    bit nan = x[62:52] == 11'h7FF && x[51:0] != 52'd0;
    bit zero = x[62:0] == 63'd0;
    if (nan)
      return {3'b000, ~x[51], NAN64};
    if (zero && op != FMUL && x[63])
      return {4'b0000, (rm == 2'd3) ? NEG_ZERO64 : 64'd0};
    return {4'b0000, x};
  endfunction

  function automatic void apply_pending(int edge_number);
    while (pending_visible.size() > 0 && pending_visible[0] <= edge_number) begin
      logic [511:0] bits = expand_mask(pending_mask[0]);
      int entry = pending_entry[0];
      content[entry] = (content[entry] & ~bits) | (pending_data[0] & bits);
      if (pending_mask[0] == '1)
        known[entry] = 1;
      void'(pending_visible.pop_front());
      void'(pending_entry.pop_front());
      void'(pending_data.pop_front());
      void'(pending_mask.pop_front());
    end
  endfunction

  // stimulus builders
  function automatic stimulus_t idle_stimulus();
    stimulus_t s;
    s.issue = 0;
    s.op = 3'($urandom);
    s.rm = 2'($urandom);
    s.mask = 8'($urandom);
    s.tag = 7'($urandom);
    s.mem_sel = 2'($urandom);
    s.mem_entry = 6'($urandom);
    s.a = random512();
    s.b = random512();
    s.c = random512();
    s.write = 0;
    s.write_entry = 6'($urandom);
    s.write_data = random512();
    s.write_mask = {$urandom, $urandom};
    s.fill = 0;
    s.fill_data = random256();
    s.fill_ecc = $urandom;
    return s;
  endfunction

  // operands that the op does not use, and the one that the entry replaces, keep random bits
  function automatic void add_read(ref stimulus_t s, input int entry);
    bit fused = 1'($urandom);
    s.issue = 1;
    s.rm = 2'($urandom);
    s.tag = 7'($urandom);
    s.mask = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'hFF;
    s.mem_sel = 2'($urandom_range(1, 3));
    s.mem_entry = 6'(entry);
    for (int k = 0; k < 8; k++) begin
      case (s.mem_sel)
        2'd1: begin
          s.b[64*k +: 64] = ONE64;
          if (fused)
            s.c[64*k +: 64] = 64'd0;
        end
        2'd2: begin
          s.a[64*k +: 64] = ONE64;
          if (fused)
            s.c[64*k +: 64] = 64'd0;
        end
        default: begin
          s.a[64*k +: 64] = 64'd0;
          if (fused)
            s.b[64*k +: 64] = ONE64;
        end
      endcase
    end
    if (fused)
      s.op = ($urandom_range(0, 3) == 0) ? 3'($urandom_range(6, 7)) : FMADD;
    else
      s.op = (s.mem_sel == 2'd3) ? FADD : FMUL;
  endfunction

  function automatic int pick_known();
    int choices [$];
    foreach (written[i])
      if (known[written[i]])
        choices.push_back(written[i]);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(0, choices.size() - 1)];
  endfunction

  function automatic bit entry_written(int entry);
    foreach (written[i])
      if (written[i] == entry)
        return 1;
    return 0;
  endfunction

  function automatic int pick_new_entry();
    int entry;
    if (written.size() >= 48)
      return -1;
    do
      entry = $urandom_range(0, 63);
    while (entry_written(entry));
    return entry;
  endfunction

  // an entry gets a full-mask write first, and any mask after that
  function automatic void add_write(ref stimulus_t s, input bit new_entry);
    int entry = new_entry ? pick_new_entry() : -1;
    if (entry < 0) begin
      entry = written[$urandom_range(0, written.size() - 1)];
      s.write_mask = random_byte_mask();
    end else begin
      written.push_back(entry);
      s.write_mask = '1;
    end
    s.write = 1;
    s.write_entry = 6'(entry);
    s.write_data = ($urandom_range(0, 3) == 0) ? random512() : random_normals();
  endfunction

  function automatic void add_fill(ref stimulus_t s);
    s.fill = 1;
  endfunction

  function automatic stimulus_t traffic(bit writes);
    stimulus_t s = idle_stimulus();
    int entry = pick_known();
    if (writes && (written.size() == 0 || $urandom_range(0, 1) == 0))
      add_write(s, written.size() < 4 || $urandom_range(0, 3) == 0);
    if (entry >= 0 && $urandom_range(0, 9) < 7)
      add_read(s, entry);
    if ($urandom_range(0, 1) == 0)
      add_fill(s);
    return s;
  endfunction

  // a request of every kind in a cycle whose inputs must be ignored; the write goes to an
  // entry that is read later, or to any entry
  function automatic stimulus_t ignored(bit on_written);
    stimulus_t s = idle_stimulus();
    s.issue = 1;
    s.write = 1;
    s.fill = 1;
    if (on_written || $urandom_range(0, 3) != 0)
      s.write_entry = 6'(written[$urandom_range(0, written.size() - 1)]);
    if ($urandom_range(0, 1) == 0)
      s.write_mask = '1;
    if ($urandom_range(0, 1) == 0)
      add_read(s, written[$urandom_range(0, written.size() - 1)]);
    return s;
  endfunction

  function automatic stimulus_t read_of(int entry);
    stimulus_t s = idle_stimulus();
    add_read(s, entry);
    return s;
  endfunction

  // outputs after edge number cycle, sampled half a cycle clear of it
  function automatic void check_outputs();
    int slot = cycle % RING;
    logic expected_ready = cycle >= ready_from;
    if (cycle < 1)
      return;

    if (core_ready !== expected_ready)
      fail($sformatf("core_ready is %b, expected %b", core_ready, expected_ready));

    if (result_due[slot]) begin
      if (res_valid !== 1'b1) begin
        fail($sformatf("res_valid is %b, expected the result of tag %0d (entry %0d)",
                       res_valid, result_tag[slot], result_entry[slot]));
      end else begin
        results_seen++;
        if (res_tag !== result_tag[slot])
          fail($sformatf("res_tag is %0d, expected %0d", res_tag, result_tag[slot]));
        for (int k = 0; k < 8; k++) begin
          if (res_data[64*k +: 64] !== result_data[slot][64*k +: 64] ||
              res_flags[4*k +: 4] !== result_flags[slot][4*k +: 4])
            fail($sformatf("tag %0d entry %0d lane %0d: result %h flags %b, expected %h flags %b",
                           result_tag[slot], result_entry[slot], k, res_data[64*k +: 64],
                           res_flags[4*k +: 4], result_data[slot][64*k +: 64],
                           result_flags[slot][4*k +: 4]));
        end
      end
      result_due[slot] = 0;
    end else if (res_valid !== 1'b0) begin
      fail($sformatf("res_valid is %b with no accepted op due", res_valid));
    end

    if (fill_due[slot]) begin
      if (fill_out_valid !== 1'b1)
        fail($sformatf("fill_out_valid is %b, expected a beat", fill_out_valid));
      else if (fill_out_data !== fill_data_due[slot] || fill_out_ecc !== fill_ecc_due[slot])
        fail("fill_out_data or fill_out_ecc differs from the beat presented eight cycles earlier");
      else
        fills_seen++;
      fill_due[slot] = 0;
    end else if (fill_out_valid !== 1'b0) begin
      fail($sformatf("fill_out_valid is %b with no accepted beat due", fill_out_valid));
    end
  endfunction

  // inputs driven now are sampled at edge cycle + 1
  function automatic void present(stimulus_t s);
    bit accepted = !in_reset && cycle + 1 >= ready_from;

    iss_valid = s.issue;
    iss_op = s.op;
    iss_fmt = 1'b0;
    iss_rm = s.rm;
    iss_lane_mask = s.mask;
    iss_tag = s.tag;
    iss_src_a = s.a;
    iss_src_b = s.b;
    iss_src_c = s.c;
    iss_mem_sel = s.mem_sel;
    iss_mem_entry = s.mem_entry;
    ldw_valid = s.write;
    ldw_entry = s.write_entry;
    ldw_data = s.write_data;
    ldw_mask = s.write_mask;
    fill_in_valid = s.fill;
    fill_in_data = s.fill_data;
    fill_in_ecc = s.fill_ecc;

    if (s.issue && accepted) begin
      int slot = (cycle + 9) % RING;
      logic [511:0] data = '0;
      logic [31:0] flags = '0;
      if (!known[s.mem_entry])
        fail($sformatf("bench reads entry %0d before its content is known", s.mem_entry));
      for (int k = 0; k < 8; k++) begin
        if (s.mask[k]) begin
          logic [67:0] lane = pass_through(content[s.mem_entry][64*k +: 64], s.op, s.rm);
          data[64*k +: 64] = lane[63:0];
          flags[4*k +: 4] = lane[67:64];
        end
      end
      result_due[slot] = 1;
      result_tag[slot] = s.tag;
      result_data[slot] = data;
      result_flags[slot] = flags;
      result_entry[slot] = s.mem_entry;
      ops_accepted++;
    end else if (s.issue) begin
      ops_ignored++;
    end

    if (s.write && accepted) begin
      pending_visible.push_back(cycle + 3);
      pending_entry.push_back(s.write_entry);
      pending_data.push_back(s.write_data);
      pending_mask.push_back(s.write_mask);
      writes_accepted++;
    end else if (s.write) begin
      writes_ignored++;
    end

    if (s.fill && accepted) begin
      int slot = (cycle + 8) % RING;
      fill_due[slot] = 1;
      fill_data_due[slot] = s.fill_data;
      fill_ecc_due[slot] = s.fill_ecc;
      fills_accepted++;
    end else if (s.fill) begin
      fills_ignored++;
    end
  endfunction

  // ops and beats in flight are dropped; no write was presented in the last cycles before
  // the reset, whose writes may or may not land
  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    in_reset = 1;
    ready_from = NEVER;
    for (int i = 0; i < RING; i++) begin
      if (i == cycle % RING)
        continue;
      if (result_due[i])
        ops_dropped++;
      if (fill_due[i])
        fills_dropped++;
      result_due[i] = 0;
      fill_due[i] = 0;
    end
    if (pending_visible.size() > 0)
      fail("bench presented a load write within two cycles of the reset");
  endfunction

  // core_rst_n rises half a cycle from an edge, so R is the next edge
  function automatic void release_core_reset();
    core_rst_n = 1'b1;
    in_reset = 0;
    ready_from = cycle + 3;
    resets_done++;
  endfunction

  task automatic step(stimulus_t s, int reset_change = KEEP);
    @(negedge core_clk);
    check_outputs();
    if (reset_change == ASSERT)
      assert_core_reset();
    else if (reset_change == RELEASE)
      release_core_reset();
    present(s);
    apply_pending(cycle + 2);
  endtask

  task automatic read_back_all();
    int order [$];
    foreach (written[i])
      if (known[written[i]])
        order.push_back(written[i]);
    order.shuffle();
    foreach (order[i])
      step(read_of(order[i]));
  endtask

  // traffic, a core reset with requests in every ignored cycle, then every entry read back
  task automatic run_round(int round);
    int traffic_cycles = $urandom_range(16, 32);
    int length = (round == 0) ? RESET_MIN_CYCLES : $urandom_range(RESET_MIN_CYCLES, RESET_MAX_CYCLES);
    bit hold_until_ready = (round == 1) ? 1'b1 : (round == 2) ? 1'b0 : 1'($urandom);
    stimulus_t first;

    $display("round %0d: %0d cycles of traffic, core reset of %0d cycles, %0s in the first accepted cycle",
             round, traffic_cycles, length, hold_until_ready ? "nothing" : "a read, a write and a beat");

    for (int i = 0; i < traffic_cycles; i++)
      step(traffic(1));
    for (int i = 0; i < QUIET_WRITE_CYCLES; i++)
      step(traffic(0));

    step(ignored(0), ASSERT);
    for (int i = 1; i < length; i++)
      step(ignored(0));
    step(ignored(1), RELEASE);
    step(ignored(1));

    first = idle_stimulus();
    if (!hold_until_ready) begin
      add_write(first, 0);
      if (pick_known() >= 0)
        add_read(first, pick_known());
      add_fill(first);
      first_cycle_ops++;
    end
    step(first);
    read_back_all();
  endtask

  task automatic read_settings();
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    fabric_high = real'(int'(fabric_period * 500.0)) / 1000.0;
    fabric_low = fabric_period - fabric_high;
    $display("seed %0d core period %0.3f ns fabric period %0.3f ns", seed, core_period, fabric_period);
  endtask

  always @(posedge core_clk)
    cycle++;

  initial begin
    #0.001;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  initial begin
    #0.3;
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
    $display("ERROR watchdog: not finished after %0.0f ns", limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int power_on_cycles;
    read_settings();
    for (int i = 0; i < RING; i++) begin
      result_due[i] = 0;
      fill_due[i] = 0;
    end
    for (int e = 0; e < 64; e++) begin
      content[e] = '0;
      known[e] = 0;
    end

    // power-on reset: both resets fall once every process waits on them, and overlap for
    // four fabric cycles and four core cycles at least
    #0;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    in_reset = 1;
    power_on_cycles = int'(4.0 * fabric_period / core_period) + 2;
    if (power_on_cycles < RESET_MIN_CYCLES)
      power_on_cycles = RESET_MIN_CYCLES;
    for (int i = 0; i < power_on_cycles; i++)
      step(idle_stimulus());
    fabric_rst_n = 1'b1;
    step(idle_stimulus(), RELEASE);
    while (cycle < ready_from)
      step(idle_stimulus());

    for (int round = 0; round < ROUNDS; round++)
      run_round(round);

    for (int i = 0; i < DRAIN_CYCLES; i++)
      step(idle_stimulus());

    $display("core resets %0d, ops accepted %0d, results %0d, dropped %0d, ignored %0d, in the first accepted cycle %0d",
             resets_done, ops_accepted, results_seen, ops_dropped, ops_ignored, first_cycle_ops);
    $display("load writes accepted %0d, ignored %0d; fill beats accepted %0d, seen %0d, dropped %0d, ignored %0d",
             writes_accepted, writes_ignored, fills_accepted, fills_seen, fills_dropped, fills_ignored);
    if (results_seen + ops_dropped != ops_accepted)
      fail($sformatf("%0d ops accepted, %0d results, %0d dropped by reset", ops_accepted, results_seen, ops_dropped));
    if (fills_seen + fills_dropped != fills_accepted)
      fail($sformatf("%0d beats accepted, %0d seen, %0d dropped by reset", fills_accepted, fills_seen, fills_dropped));
    if (resets_done != ROUNDS + 1 || ops_ignored == 0 || writes_ignored == 0 || results_seen == 0 ||
        first_cycle_ops == 0)
      fail("a round did not run as planned");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
