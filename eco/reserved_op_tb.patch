diff --git a/tb/fma_pipe_status.sv b/tb/fma_pipe_status.sv
new file mode 100644
index 0000000..c7d2918
--- /dev/null
+++ b/tb/fma_pipe_status.sv
@@ -0,0 +1,66 @@
+`timescale 1ns/1ps
+
+module fma_pipe_status (
+  input logic       core_clk,
+  input logic       iss_valid,
+  input logic [2:0] iss_op,
+  input logic       res_valid,
+  input logic       reserved_bit
+);
+
+  localparam int LATENCY = 9;
+  localparam int ERROR_LIMIT = 20;
+
+  int   errors = 0;
+  int   set_checks = 0;
+  int   hold_checks = 0;
+  logic [LATENCY:1] issued = '0;
+  logic bit_before = 1'bx;
+
+  function automatic void fail(string message);
+    errors++;
+    $display("ERROR %0.3f ns: %0s", $realtime, message);
+    if (errors == ERROR_LIMIT) begin
+      $display("stopped after %0d STATUS bit 1 errors", errors);
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endfunction
+
+  // values read here are those after the previous edge; issued[LATENCY] holds the op whose E9 that
+  // edge was, and res_valid shows whether that op was accepted and completed
+  always @(posedge core_clk) begin
+    bit completed;
+    completed = issued[LATENCY] && res_valid === 1'b1;
+    if (completed) begin
+      set_checks++;
+      if (reserved_bit !== 1'b1)
+        fail($sformatf("STATUS bit 1 is %b after the E9 of an op of code 6 or 7", reserved_bit));
+    end else if (bit_before === 1'b0) begin
+      hold_checks++;
+      if (reserved_bit !== 1'b0)
+        fail($sformatf("STATUS bit 1 rose to %b at an edge with no op of code 6 or 7 at E9", reserved_bit));
+    end
+    bit_before = reserved_bit;
+    issued = {issued[LATENCY-1:1], iss_valid === 1'b1 && (iss_op === 3'd6 || iss_op === 3'd7)};
+  end
+
+  final begin
+    if (errors == 0 && (set_checks == 0 || hold_checks == 0)) begin
+      $display("ERROR STATUS bit 1 checks applied at %0d set and %0d hold edges", set_checks, hold_checks);
+      errors++;
+    end
+    if (errors > 0 && errors < ERROR_LIMIT)
+      $display("BENCH FAIL");
+  end
+
+endmodule
+
+// the bit is a register of the release 1.2 RTL, so this checker binds to that design only
+bind fma_pipe fma_pipe_status u_status (
+  .core_clk     (core_clk),
+  .iss_valid    (iss_valid),
+  .iss_op       (iss_op),
+  .res_valid    (res_valid),
+  .reserved_bit (u_ctrl_core.status_reserved)
+);
diff --git a/tb/fma_pipe_tb.sv b/tb/fma_pipe_tb.sv
index 3dcbcbd..e6d79fa 100644
--- a/tb/fma_pipe_tb.sv
+++ b/tb/fma_pipe_tb.sv
@@ -24,6 +24,8 @@ module fma_pipe_tb;
   localparam logic [2:0] FMSUB = 3'd1;
   localparam logic [2:0] FMUL = 3'd4;
   localparam logic [2:0] FADD = 3'd5;
+  localparam logic [2:0] RESERVED6 = 3'd6;
+  localparam logic [2:0] RESERVED7 = 3'd7;
 
   localparam logic [7:0] LANE_DISABLE = 8'h00;
   localparam logic [7:0] FLAGS = 8'h04;
@@ -207,15 +209,15 @@ module fma_pipe_tb;
 
   typedef struct {
     realtime     time_ns;
-    logic [32:0] must;
-    logic [32:0] may;
+    logic [33:0] must;
+    logic [33:0] may;
   } set_event_t;
 
   typedef struct {
     int          id;
     realtime     low;
     realtime     high;
-    logic [32:0] mask;
+    logic [33:0] mask;
     int          state;
   } clear_event_t;
 
@@ -261,6 +263,8 @@ module fma_pipe_tb;
   int        ops_fp64 = 0;
   int        ops_fp128 = 0;
   int        ops_memory = 0;
+  int        ops_reserved = 0;
+  bit        reserved_allowed = 1;
   int        first_result_cycle = -1;
   int        last_result_cycle = -1;
   int        probe_cycle = -1;
@@ -282,6 +286,7 @@ module fma_pipe_tb;
   bit        tentative_write = 0;
   bit        tentative_fp128 = 0;
   bit        tentative_memory = 0;
+  bit        tentative_reserved = 0;
   int        first_ready_cycle = -1;
   int        first_ready_issue = -1;
   logic [6:0] first_ready_tag;
@@ -392,6 +397,11 @@ module fma_pipe_tb;
     return vec128[i][127:0];
   endfunction
 
+  // codes 6 and 7 run as FMADD and set STATUS bit 1
+  function automatic bit is_reserved(logic [2:0] op);
+    return op == RESERVED6 || op == RESERVED7;
+  endfunction
+
   // an operand that the op reads
   function automatic bit operand_used(logic [2:0] op, int position);
     if (op == FMUL && position == 3)
@@ -550,7 +560,7 @@ module fma_pipe_tb;
     end
   endfunction
 
-  // sticky flags and status: bits 31:0 flags, bit 32 status
+  // sticky flags and status: bits 31:0 FLAGS, bits 33:32 STATUS
   function automatic realtime clear_low(clear_event_t clear);
     if (clear.id == 0)
       return clear.low;
@@ -569,12 +579,12 @@ module fma_pipe_tb;
 
   // bits that must be and may be set for a read over the window; accesses are served in order
   function automatic void sticky_bounds(realtime from_time, realtime to_time, int read_id,
-                                        output logic [32:0] must, output logic [32:0] may);
+                                        output logic [33:0] must, output logic [33:0] may);
     must = '0;
     may = '0;
     foreach (set_events[i]) begin
-      logic [32:0] kept_must = set_events[i].must;
-      logic [32:0] kept_may = set_events[i].may;
+      logic [33:0] kept_must = set_events[i].must;
+      logic [33:0] kept_may = set_events[i].may;
       realtime set_time = set_events[i].time_ns;
       if (set_time >= to_time)
         continue;
@@ -705,6 +715,8 @@ module fma_pipe_tb;
           ops_fp64--;
         if (tentative_memory)
           ops_memory--;
+        if (tentative_reserved)
+          ops_reserved--;
       end
       if (tentative_fill_slot >= 0)
         fill_ring_valid[tentative_fill_slot] = 0;
@@ -791,8 +803,9 @@ module fma_pipe_tb;
                          ring_issue_cycle[slot], describe(slot), values, res_data, first[511:0],
                          res_flags, first[543:512], lanes));
         end else begin
-          logic [32:0] must = {status_one && !status_zero, res_flags};
-          logic [32:0] may = {status_one, res_flags};
+          bit reserved = is_reserved(ring_op[slot].op);
+          logic [33:0] must = {reserved, status_one && !status_zero, res_flags};
+          logic [33:0] may = {reserved, status_one, res_flags};
           if (may != 0)
             set_events.push_back('{result_time, must, may});
           if (values.size() > 1)
@@ -891,6 +904,7 @@ module fma_pipe_tb;
         tentative_slot = (cycle + LATENCY) % RING;
         tentative_fp128 = now.fp128;
         tentative_memory = now.mem_sel != 0;
+        tentative_reserved = is_reserved(now.op);
       end
       if (cycle == first_ready_cycle) begin
         first_ready_issue = cycle;
@@ -1022,6 +1036,8 @@ module fma_pipe_tb;
     ops_issued++;
     if (op.mem_sel != 0)
       ops_memory++;
+    if (is_reserved(op.op))
+      ops_reserved++;
     if (op.probe) begin
       probe_cycle = cycle;
       probe_tag = op.tag;
@@ -1118,12 +1134,18 @@ module fma_pipe_tb;
 
   function automatic bundle_t vector_op64(logic [7:0] mask);
     bundle_t b = empty_bundle();
-    int v = pick64(0);
-    int class_index = {v64_op(v), v64_rm(v)};
+    int v;
+    int class_index;
+    bit substitute;
+    do
+      v = pick64(0);
+    while (!reserved_allowed && is_reserved(v64_op(v)));
+    class_index = {v64_op(v), v64_rm(v)};
     b.issue = 1;
     b.fp128 = 0;
     b.op = v64_op(v);
-    if (b.op == FMADD && $urandom_range(0, 7) == 0)
+    substitute = b.op == FMADD && $urandom_range(0, 7) == 0;
+    if (substitute && reserved_allowed)
       b.op = 3'd6 + 3'($urandom_range(0, 1));
     b.rm = v64_rm(v);
     b.mask = mask;
@@ -1143,12 +1165,17 @@ module fma_pipe_tb;
 
   function automatic bundle_t vector_op128(logic [7:0] mask, int v = -1);
     bundle_t b = empty_bundle();
-    if (v < 0)
-      v = $urandom_range(0, random128_count - 1);
+    bit substitute;
+    if (v < 0) begin
+      do
+        v = $urandom_range(0, random128_count - 1);
+      while (!reserved_allowed && is_reserved(v128_op(v)));
+    end
     b.issue = 1;
     b.fp128 = 1;
     b.op = v128_op(v);
-    if (b.op == FMADD && $urandom_range(0, 7) == 0)
+    substitute = b.op == FMADD && $urandom_range(0, 7) == 0;
+    if (substitute && reserved_allowed)
       b.op = 3'd6 + 3'($urandom_range(0, 1));
     b.rm = v128_rm(v);
     b.mask = mask;
@@ -1383,7 +1410,7 @@ module fma_pipe_tb;
     if (write && offset == FLAGS)
       clear_events.push_back('{id, 0.0, 0.0, {1'b0, wdata}, PENDING});
     if (write && offset == STATUS)
-      clear_events.push_back('{id, 0.0, 0.0, {wdata[0], 32'h0}, PENDING});
+      clear_events.push_back('{id, 0.0, 0.0, {wdata[1:0], 32'h0}, PENDING});
     return id;
   endfunction
 
@@ -1543,15 +1570,16 @@ module fma_pipe_tb;
       if (!seen)
         fail($sformatf("LANE_DISABLE read %h, expected one of %p", rdata, values));
     end else begin
-      logic [32:0] must;
-      logic [32:0] may;
+      logic [33:0] must;
+      logic [33:0] may;
       sticky_bounds(start, finish, id, must, may);
       if (offset == FLAGS) begin
         if ((must[31:0] & ~rdata) != 0 || (rdata & ~may[31:0]) != 0 || $isunknown(rdata))
           fail($sformatf("FLAGS read %h, bits %h must be set and only %h may be", rdata, must[31:0], may[31:0]));
       end else begin
-        if (rdata[31:1] !== 31'h0 || (must[32] && rdata[0] !== 1'b1) || (!may[32] && rdata[0] !== 1'b0))
-          fail($sformatf("STATUS read %h, must %b may %b", rdata, must[32], may[32]));
+        if (rdata[31:2] !== 30'h0 || (must[33:32] & ~rdata[1:0]) != 0 || (rdata[1:0] & ~may[33:32]) != 0 ||
+            $isunknown(rdata))
+          fail($sformatf("STATUS read %h, bits %b must be set and only %b may be", rdata, must[33:32], may[33:32]));
       end
     end
   endtask
@@ -2607,6 +2635,351 @@ module fma_pipe_tb;
     check_registers();
   endtask
 
+  // codes 6 and 7: STATUS bit 1 and the FMADD result
+  int status_reads = 0;
+
+  function automatic bundle_t reserved_op(bit fp128, logic [7:0] mask, logic [2:0] code);
+    bundle_t b = vector_op_of(FMADD, fp128);
+    b.op = code;
+    b.mask = mask;
+    b.tag = 7'($urandom);
+    return b;
+  endfunction
+
+  // STATUS read over the bus, checked by the model and against the value that the step leaves
+  task automatic expect_status(logic [1:0] value, string step);
+    int id = ahb_post(0, STATUS, 32'h0);
+    finish_posted(id);
+    status_reads++;
+    if (u_ahb.done_resp[id])
+      fail($sformatf("ERROR response to a STATUS read after %0s", step));
+    else if (checked_rdata[id] !== {30'h0, value})
+      fail($sformatf("STATUS read %h after %0s, expected %h", checked_rdata[id], step, {30'h0, value}));
+  endtask
+
+  // each code in each format sets bit 1 alone; codes 0 to 5, and codes 6 and 7 with iss_valid low,
+  // leave it clear
+  task automatic reserved_sets();
+    bundle_t b;
+    expect_status(2'b00, "the power-on reset");
+    /*verilator unroll_disable*/
+    for (int kind = 0; kind < 4; kind++) begin
+      bit fp128 = kind >= 2;
+      logic [2:0] code = (kind % 2 == 0) ? RESERVED6 : RESERVED7;
+      plan.push_back(reserved_op(fp128, fp128 ? 8'h01 : 8'hFF, code));
+      submit();
+      drain();
+      expect_status(2'b10, $sformatf("an op of code %0d in %0s", code, fp128 ? "binary128" : "binary64"));
+      ahb_write(STATUS, 32'h0000_0002);
+      expect_status(2'b00, "writing 1 to bit 1");
+    end
+
+    reserved_allowed = 0;
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 4; round++) begin
+      /*verilator unroll_disable*/
+      for (int code = 0; code < 6; code++) begin
+        /*verilator unroll_disable*/
+        for (int fp128 = 0; fp128 < 2; fp128++) begin
+          b = vector_op_of(3'(code), fp128 == 1);
+          b.mask = (fp128 == 1) ? 8'($urandom) : random_mask();
+          plan.push_back(b);
+          b = empty_bundle();
+          b.op = (code % 2 == 0) ? RESERVED6 : RESERVED7;
+          b.fp128 = fp128 == 1;
+          b.mask = 8'($urandom);
+          b.tag = 7'($urandom);
+          plan.push_back(b);
+        end
+      end
+    end
+    submit();
+    drain();
+    expect_status(2'b00, "ops of codes 0 to 5 and codes 6 and 7 with iss_valid low");
+
+    // codes 0 to 5 on a disabled lane set bit 0 alone
+    ahb_write(LANE_DISABLE, 32'h0000_0004);
+    /*verilator unroll_disable*/
+    for (int code = 0; code < 6; code++) begin
+      /*verilator unroll_disable*/
+      for (int fp128 = 0; fp128 < 2; fp128++) begin
+        b = vector_op_of(3'(code), fp128 == 1);
+        b.mask = (fp128 == 1) ? 8'h01 : 8'h04;
+        plan.push_back(b);
+      end
+    end
+    submit();
+    drain();
+    reserved_allowed = 1;
+    expect_status(2'b01, "ops of codes 0 to 5 on a disabled lane");
+    ahb_write(STATUS, 32'h0000_0001);
+    ahb_write(LANE_DISABLE, 32'h0);
+    expect_status(2'b00, "writing 1 to bit 0");
+  endtask
+
+  // neither the lane mask nor LANE_DISABLE has a say in bit 1; bit 0 follows its own rule
+  task automatic reserved_lanes();
+    logic [7:0] disable_value [10] = '{8'h04, 8'h04, 8'h04, 8'h04, 8'hFF, 8'hFF, 8'h00, 8'h00, 8'hF0, 8'hFF};
+    bit         wide [10]          = '{0, 0, 1, 1, 0, 1, 0, 1, 1, 0};
+    logic [7:0] mask [10]          = '{8'h04, 8'hFB, 8'h01, 8'hFE, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'hFF};
+    logic [1:0] value [10]         = '{2'b11, 2'b10, 2'b11, 2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b10, 2'b11};
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 10; i++) begin
+      ahb_write(LANE_DISABLE, {24'h0, disable_value[i]});
+      plan.push_back(reserved_op(wide[i], mask[i], (i % 2 == 0) ? RESERVED7 : RESERVED6));
+      submit();
+      drain();
+      expect_status(value[i], $sformatf("a %0s op of a reserved code with lane mask %h and LANE_DISABLE %h",
+                                        wide[i] ? "binary128" : "binary64", mask[i], disable_value[i]));
+      ahb_write(STATUS, 32'h0000_0003);
+      expect_status(2'b00, "writing 1 to bits 1:0");
+    end
+    ahb_write(LANE_DISABLE, 32'h0);
+  endtask
+
+  // write one to clear, bit by bit
+  task automatic reserved_clears();
+    ahb_write(LANE_DISABLE, 32'h0000_0001);
+    plan.push_back(reserved_op(0, 8'h01, RESERVED6));
+    submit();
+    drain();
+    expect_status(2'b11, "an op of code 6 on a disabled lane");
+    ahb_write(STATUS, 32'h0000_0000);
+    expect_status(2'b11, "writing 0");
+    ahb_write(STATUS, 32'hFFFF_FFFC);
+    expect_status(2'b11, "writing 1 to bits 31:2 alone");
+    ahb_write(STATUS, 32'h0000_0002);
+    expect_status(2'b01, "writing 1 to bit 1 alone");
+    plan.push_back(reserved_op(0, 8'h02, RESERVED7));
+    submit();
+    drain();
+    expect_status(2'b11, "an op of code 7 on an enabled lane");
+    ahb_write(STATUS, 32'h0000_0001);
+    expect_status(2'b10, "writing 1 to bit 0 alone");
+    ahb_write(STATUS, 32'hFFFF_FFFE);
+    expect_status(2'b00, "writing 1 to every bit but bit 0");
+    ahb_write(LANE_DISABLE, 32'h0);
+  endtask
+
+  // bit 1 stays set over ops of other codes, reads and writes that do not name it
+  task automatic reserved_sticky();
+    logic [31:0] rdata;
+    plan.push_back(reserved_op(1, 8'h01, RESERVED7));
+    submit();
+    drain();
+    expect_status(2'b10, "an op of code 7 in binary128");
+    reserved_allowed = 0;
+    plan_traffic(300, 40, 20, 10, 10);
+    add_background(0, 30, 60);
+    submit();
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 6; i++) begin
+      core_cycles($urandom_range(5, 30));
+      ahb_read(STATUS, rdata);
+      ahb_write(STATUS, (i % 2 == 0) ? 32'h0000_0000 : 32'hFFFF_FFFD);
+    end
+    drain();
+    reserved_allowed = 1;
+    expect_status(2'b10, "300 cycles of traffic of codes 0 to 5 with reads and writes beside it");
+  endtask
+
+  // a set at the edge at which a write clears the bit must win; no port shows that edge, so these
+  // steps put a reserved op at every edge around clearing writes and leave the edge itself to the
+  // status checker bound into the design
+  task automatic reserved_same_edge();
+    int kept = 0;
+    int cleared = 0;
+
+    // ops of code 6 or 7 in every cycle across the write
+    /*verilator unroll_disable*/
+    for (int round = 0; round < 8; round++) begin
+      int id;
+      bit both = round % 2 == 1;
+      ahb_write(LANE_DISABLE, both ? 32'h0000_0002 : 32'h0);
+      /*verilator unroll_disable*/
+      for (int i = 0; i < 60; i++)
+        plan.push_back(reserved_op(i % 4 == 3, (i % 4 == 3) ? 8'h01 : 8'h03, (i % 2 == 0) ? RESERVED6 : RESERVED7));
+      submit();
+      core_cycles(10 + round);
+      id = ahb_post(1, STATUS, both ? 32'h0000_0003 : 32'h0000_0002);
+      finish_posted(id);
+      drain();
+      expect_status(both ? 2'b11 : 2'b10, "a clearing write during ops of code 6 or 7 in every cycle");
+      ahb_write(STATUS, 32'h0000_0003);
+    end
+    ahb_write(LANE_DISABLE, 32'h0);
+
+    // one op that sets the bit well before the write, then one op at each offset
+    /*verilator unroll_disable*/
+    for (int offset = 0; offset < 40; offset++) begin
+      int id;
+      logic [31:0] rdata;
+      plan.push_back(reserved_op(0, 8'hFF, RESERVED6));
+      plan_idle(offset);
+      plan.push_back(reserved_op(offset % 3 == 2, (offset % 3 == 2) ? 8'h01 : 8'($urandom), RESERVED7));
+      submit();
+      core_cycles(12);
+      id = ahb_post(1, STATUS, 32'h0000_0002);
+      finish_posted(id);
+      drain();
+      ahb_read(STATUS, rdata);
+      if (rdata[1] === 1'b1)
+        kept++;
+      else
+        cleared++;
+      ahb_write(STATUS, 32'h0000_0002);
+    end
+    $display("clearing writes against one op of code 7 at offsets 0 to 39: bit 1 kept %0d times, cleared %0d times",
+             kept, cleared);
+    if (kept == 0 || cleared == 0)
+      fail("bench: the single ops did not fall on both sides of the clearing writes");
+  endtask
+
+  // a core reset alone clears the bits and drops the ops in flight, a fabric reset alone keeps them
+  task automatic reserved_resets();
+    bundle_t b;
+
+    ahb_write(LANE_DISABLE, 32'h0000_0001);
+    plan.push_back(reserved_op(0, 8'h01, RESERVED6));
+    submit();
+    drain();
+    expect_status(2'b11, "an op of code 6 on a disabled lane");
+
+    // an op in flight at the reset and ops presented during it
+    plan.push_back(reserved_op(0, 8'hFF, RESERVED7));
+    plan_idle(3);
+    b = empty_bundle();
+    b.reset_assert = 1;
+    plan.push_back(b);
+    submit();
+    while (!core_in_reset)
+      @(negedge core_clk);
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 12; i++)
+      plan.push_back(reserved_op(i % 2 == 1, 8'h01, (i % 2 == 0) ? RESERVED6 : RESERVED7));
+    submit();
+    drain_queue();
+    core_cycles(4);
+    b_reset_release();
+    core_cycles(30);
+    expect_status(2'b00, "a core reset alone, with an op of code 7 in flight and ops of codes 6 and 7 during it");
+
+    // the first op accepted after the release
+    b = empty_bundle();
+    b.reset_assert = 1;
+    plan.push_back(b);
+    submit();
+    while (!core_in_reset)
+      @(negedge core_clk);
+    core_cycles(6);
+    drain_queue();
+    b = reserved_op(1, 8'h01, RESERVED7);
+    b.hold_until_ready = 1;
+    plan.push_back(b);
+    after_negedge();
+    release_core_at(0);
+    submit();
+    drain();
+    core_cycles(30);
+    expect_status(2'b11, "an op of code 7 on disabled lanes, the first accepted after a core reset");
+
+    // a fabric reset alone, with ops of code 6 and 7 during it
+    ahb_write(STATUS, 32'h0000_0002);
+    expect_status(2'b01, "writing 1 to bit 1");
+    @(negedge fabric_clk);
+    fabric_rst_n = 1'b0;
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 4; i++)
+      plan.push_back(reserved_op(0, 8'h02, (i % 2 == 0) ? RESERVED6 : RESERVED7));
+    submit();
+    drain();
+    repeat (4) @(negedge fabric_clk);
+    release_fabric_reset();
+    repeat (3) @(negedge fabric_clk);
+    expect_status(2'b11, "a fabric reset alone, with ops of codes 6 and 7 during it");
+    @(negedge fabric_clk);
+    fabric_rst_n = 1'b0;
+    repeat (6) @(negedge fabric_clk);
+    release_fabric_reset();
+    repeat (3) @(negedge fabric_clk);
+    expect_status(2'b11, "a fabric reset alone");
+    ahb_write(STATUS, 32'h0000_0003);
+    ahb_write(LANE_DISABLE, 32'h0);
+  endtask
+
+  // the same FMADD operands as codes 0, 6 and 7 in consecutive cycles, each checked against the
+  // FMADD vector
+  function automatic void plan_code_triple(bundle_t b);
+    logic [2:0] codes [3] = '{FMADD, RESERVED6, RESERVED7};
+    /*verilator unroll_disable*/
+    for (int i = 0; i < 3; i++) begin
+      b.op = codes[i];
+      b.tag = 7'($urandom);
+      plan.push_back(b);
+    end
+  endfunction
+
+  function automatic void plan_fmadd64(int first, int last);
+    int members [4][$];
+    /*verilator unroll_disable*/
+    for (int i = first; i < last; i++)
+      if (v64_op(i) == FMADD)
+        members[v64_rm(i)].push_back(i);
+    /*verilator unroll_disable*/
+    for (int rm = 0; rm < 4; rm++) begin
+      while (members[rm].size() > 0) begin
+        bundle_t b = empty_bundle();
+        b.issue = 1;
+        b.rm = 2'(rm);
+        /*verilator unroll_disable*/
+        for (int k = 0; k < 8 && members[rm].size() > 0; k++) begin
+          int v = members[rm].pop_front();
+          b.mask[k] = 1'b1;
+          b.vector[k] = 16'(v);
+          b.a[64*k +: 64] = v64_operand(v, 1);
+          b.b[64*k +: 64] = v64_operand(v, 2);
+          b.c[64*k +: 64] = v64_operand(v, 3);
+        end
+        plan_code_triple(b);
+      end
+    end
+  endfunction
+
+  function automatic void plan_fmadd128(int first, int last, int stride);
+    int count = 0;
+    /*verilator unroll_disable*/
+    for (int i = first; i < last; i++) begin
+      if (v128_op(i) != FMADD)
+        continue;
+      if (count % stride == 0)
+        plan_code_triple(vector_op128(8'($urandom) | 8'h01, i));
+      count++;
+    end
+  endfunction
+
+  task automatic reserved_results();
+    plan_fmadd64(0, random64_count + corner64_count);
+    plan_fmadd128(0, random128_count, 1);
+    plan_fmadd128(random128_count, random128_count + corner128_count, 4);
+    /*verilator unroll_disable*/
+    for (int i = 2; i < plan.size(); i += 7)
+      use_memory(i);
+    submit();
+    drain();
+    check_registers();
+  endtask
+
+  task automatic run_reserved();
+    reserved_sets();
+    reserved_lanes();
+    reserved_clears();
+    reserved_sticky();
+    reserved_same_edge();
+    reserved_resets();
+    reserved_results();
+    $display("STATUS reads against a stated value: %0d", status_reads);
+  endtask
+
   task automatic read_settings();
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -2699,6 +3072,7 @@ module fma_pipe_tb;
       "fabric_reset": run_fabric_reset();
       "poweron": run_poweron();
       "random": run_random();
+      "reserved": run_reserved();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2706,8 +3080,9 @@ module fma_pipe_tb;
     core_cycles(4);
     if (u_ahb.errors != 0)
       errors += u_ahb.errors;
-    $display("ops %0d (fp64 %0d, fp128 %0d, memory operand %0d), results %0d, dropped %0d, fills %0d, cycles %0d, most AHB wait states %0d",
-             ops_issued, ops_fp64, ops_fp128, ops_memory, results_seen, ops_dropped, fills_seen, cycle, u_ahb.max_waits_seen);
+    $display("ops %0d (fp64 %0d, fp128 %0d, memory operand %0d, reserved code %0d), results %0d, dropped %0d, fills %0d, cycles %0d, most AHB wait states %0d",
+             ops_issued, ops_fp64, ops_fp128, ops_memory, ops_reserved, results_seen, ops_dropped, fills_seen, cycle,
+             u_ahb.max_waits_seen);
     if (results_seen + ops_dropped != ops_issued)
       fail($sformatf("%0d ops issued, %0d results, %0d dropped by reset", ops_issued, results_seen, ops_dropped));
     if (errors == 0 && results_seen > 0)
diff --git a/tb/runs.txt b/tb/runs.txt
index 7627dfa..fe8af8f 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -12,3 +12,5 @@
 +test=core_reset +seed=12 +fabric_period_ns=1.7
 +test=fabric_reset +seed=13 +fabric_period_ns=1.7
 +test=fabric_reset +seed=14 +fabric_period_ns=3.1
++test=reserved +seed=15
++test=reserved +seed=16 +fabric_period_ns=1.7
