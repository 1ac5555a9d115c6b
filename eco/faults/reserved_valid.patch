deliberate test bug: STATUS bit 1 set by codes 6 and 7 with iss_valid low

diff --git a/rtl/pipe_result.sv b/rtl/pipe_result.sv
index aaab28f..444a883 100644
--- a/rtl/pipe_result.sv
+++ b/rtl/pipe_result.sv
@@ -63,7 +63,7 @@ module pipe_result (
 
   assign flag_set = flags_next;
   assign status_set = stage_valid[8] & stage_hit[8];
-  assign reserved_set = stage_valid[8] & stage_reserved[8];
+  assign reserved_set = stage_reserved[8];
 
   // result register (E9)
   always_ff @(posedge core_clk) begin
