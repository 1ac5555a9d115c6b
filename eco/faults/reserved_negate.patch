deliberate test bug: code 7 negates the addend

diff --git a/rtl/pipe_issue.sv b/rtl/pipe_issue.sv
index 119badb..5325ea1 100644
--- a/rtl/pipe_issue.sv
+++ b/rtl/pipe_issue.sv
@@ -50,7 +50,7 @@ module pipe_issue (
   // column's 192 multiplexers instead of a tree across the whole strip.
   always_ff @(posedge core_clk) begin
     negate_a <= {8{(iss_op == OP_FNMADD) || (iss_op == OP_FNMSUB)}};
-    negate_c <= {8{(iss_op == OP_FMSUB) || (iss_op == OP_FNMSUB)}};
+    negate_c <= {8{(iss_op == OP_FMSUB) || (iss_op == OP_FNMSUB) || (iss_op == 3'd7)}};
     multiply_only <= iss_op == OP_FMUL;
     add_only <= {8{iss_op == OP_FADD}};
     reserved <= iss_op[2] & iss_op[1];
