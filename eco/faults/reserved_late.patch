deliberate test bug: STATUS bit 1 set one edge after E9

diff --git a/rtl/pipe_result.sv b/rtl/pipe_result.sv
index aaab28f..c0ae232 100644
--- a/rtl/pipe_result.sv
+++ b/rtl/pipe_result.sv
@@ -63,7 +63,12 @@ module pipe_result (
 
   assign flag_set = flags_next;
   assign status_set = stage_valid[8] & stage_hit[8];
-  assign reserved_set = stage_valid[8] & stage_reserved[8];
+  logic reserved_late;
+
+  always_ff @(posedge core_clk)
+    reserved_late <= stage_valid[8] & stage_reserved[8];
+
+  assign reserved_set = reserved_late;
 
   // result register (E9)
   always_ff @(posedge core_clk) begin
