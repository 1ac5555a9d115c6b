deliberate test bug: a core reset does not clear STATUS bit 1

diff --git a/rtl/pipe_ctrl_core.sv b/rtl/pipe_ctrl_core.sv
index e700dd3..12f4a49 100644
--- a/rtl/pipe_ctrl_core.sv
+++ b/rtl/pipe_ctrl_core.sv
@@ -86,7 +86,6 @@ module pipe_ctrl_core (
     if (!core_rst_sync_n) begin
       flags <= 32'd0;
       status <= 1'b0;
-      status_reserved <= 1'b0;
     end else begin
       flags <= (flags & ~flag_clear) | flag_set;
       status <= (status & ~status_clear) | status_set;
