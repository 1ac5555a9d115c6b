deliberate test bug: STATUS bit 1 not set by binary128 ops

diff --git a/rtl/pipe_issue.sv b/rtl/pipe_issue.sv
index 119badb..3987cb2 100644
--- a/rtl/pipe_issue.sv
+++ b/rtl/pipe_issue.sv
@@ -53,7 +53,7 @@ module pipe_issue (
     negate_c <= {8{(iss_op == OP_FMSUB) || (iss_op == OP_FNMSUB)}};
     multiply_only <= iss_op == OP_FMUL;
     add_only <= {8{iss_op == OP_FADD}};
-    reserved <= iss_op[2] & iss_op[1];
+    reserved <= iss_op[2] & iss_op[1] & ~iss_fmt;
     fmt <= {8{iss_fmt}};
     rm <= iss_rm;
     lane_mask <= iss_lane_mask;
