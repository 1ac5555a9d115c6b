--- a/rtl/fma_pipe.sv
+++ b/rtl/fma_pipe.sv
@@ -87,6 +87,8 @@
   logic [3:0]          wide_flags;
   logic [7:0]          narrow_active;
   logic                disabled_hit;
+  logic                issue_reserved;
+  logic                reserved_set;
 
   logic [6:0]          fill_link_valid;
   logic [6:0][255:0]   fill_link_data;
@@ -161,7 +163,8 @@
     .mem_a           (issue_mem_a),
     .mem_b           (issue_mem_b),
     .mem_c           (issue_mem_c),
-    .lane_disabled   (issue_lane_disabled)
+    .lane_disabled   (issue_lane_disabled),
+    .reserved        (issue_reserved)
   );
 
   // load-operand buffer
@@ -426,6 +429,7 @@
     .narrow_active   (narrow_active),
     .wide_active     (wide_valid),
     .disabled_hit    (disabled_hit),
+    .issue_reserved  (issue_reserved),
     .lane_data       (lane_data),
     .lane_flags      (lane_flags),
     .wide_data       (wide_data),
@@ -435,7 +439,8 @@
     .res_data        (res_data),
     .res_flags       (res_flags),
     .flag_set        (flag_set),
-    .status_set      (status_set)
+    .status_set      (status_set),
+    .reserved_set    (reserved_set)
   );
 
   // control registers
@@ -472,6 +477,7 @@
     .acknowledge_data  (acknowledge_data),
     .flag_set          (flag_set),
     .status_set        (status_set),
+    .reserved_set      (reserved_set),
     .lane_disable      (lane_disable),
     .core_ready        (core_ready)
   );
--- a/rtl/pipe_issue.sv
+++ b/rtl/pipe_issue.sv
@@ -27,7 +27,8 @@
   output logic [7:0]   mem_a,
   output logic [7:0]   mem_b,
   output logic [7:0]   mem_c,
-  output logic [7:0]   lane_disabled
+  output logic [7:0]   lane_disabled,
+  output logic         reserved
 );
 
   localparam logic [2:0] OP_FMSUB = 3'd1;
@@ -52,6 +53,7 @@
     negate_c <= {8{(iss_op == OP_FMSUB) || (iss_op == OP_FNMSUB)}};
     multiply_only <= iss_op == OP_FMUL;
     add_only <= {8{iss_op == OP_FADD}};
+    reserved <= iss_op[2] & iss_op[1];
     fmt <= {8{iss_fmt}};
     rm <= iss_rm;
     lane_mask <= iss_lane_mask;
--- a/rtl/pipe_result.sv
+++ b/rtl/pipe_result.sv
@@ -6,6 +6,7 @@
   input  logic [7:0]      narrow_active,
   input  logic            wide_active,
   input  logic            disabled_hit,
+  input  logic            issue_reserved,
   input  logic [7:0][63:0] lane_data,
   input  logic [7:0][3:0] lane_flags,
   input  logic [127:0]    wide_data,
@@ -15,7 +16,8 @@
   output logic [511:0]    res_data,
   output logic [31:0]     res_flags,
   output logic [31:0]     flag_set,
-  output logic            status_set
+  output logic            status_set,
+  output logic            reserved_set
 );
 
   // op tracking, indexed by the edge that loads each stage
@@ -24,6 +26,7 @@
   logic [8:2][7:0]      stage_narrow;
   logic [8:2]           stage_wide;
   logic [8:2]           stage_hit;
+  logic [8:2]           stage_reserved;
   logic [7:0]           narrow_select;
   logic                 wide_select;
   logic [511:0]         data_next;
@@ -42,6 +45,7 @@
     stage_narrow <= {stage_narrow[7:2], narrow_active};
     stage_wide <= {stage_wide[7:2], wide_active};
     stage_hit <= {stage_hit[7:2], disabled_hit};
+    stage_reserved <= {stage_reserved[7:2], issue_reserved};
   end
 
   // result selection at E8
@@ -59,6 +63,7 @@
 
   assign flag_set = flags_next;
   assign status_set = stage_valid[8] & stage_hit[8];
+  assign reserved_set = stage_valid[8] & stage_reserved[8];
 
   // result register (E9)
   always_ff @(posedge core_clk) begin
--- a/rtl/pipe_ctrl_core.sv
+++ b/rtl/pipe_ctrl_core.sv
@@ -10,6 +10,7 @@
   output logic [31:0] acknowledge_data,
   input  logic [31:0] flag_set,
   input  logic        status_set,
+  input  logic        reserved_set,
   output logic [7:0]  lane_disable,
   output logic        core_ready
 );
@@ -26,8 +27,10 @@
   logic        write_status;
   logic [31:0] flags;
   logic        status;
+  logic        status_reserved;
   logic [31:0] flag_clear;
   logic        status_clear;
+  logic        reserved_clear;
 
   cdc_sync u_request_sync (
     .clk (core_clk),
@@ -60,7 +63,7 @@
       case (request_select)
         SELECT_LANE_DISABLE: acknowledge_data <= {24'd0, lane_disable};
         SELECT_FLAGS: acknowledge_data <= flags;
-        default: acknowledge_data <= {31'd0, status};
+        default: acknowledge_data <= {30'd0, status_reserved, status};
       endcase
     end
   end
@@ -77,14 +80,17 @@
   // sticky flags and status, a new event wins over its clear
   assign flag_clear = write_flags ? request_data : 32'd0;
   assign status_clear = write_status & request_data[0];
+  assign reserved_clear = write_status & request_data[1];
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_sync_n) begin
       flags <= 32'd0;
       status <= 1'b0;
+      status_reserved <= 1'b0;
     end else begin
       flags <= (flags & ~flag_clear) | flag_set;
       status <= (status & ~status_clear) | status_set;
+      status_reserved <= (status_reserved & ~reserved_clear) | reserved_set;
     end
   end
 
