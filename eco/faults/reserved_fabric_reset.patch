deliberate test bug: a fabric reset clears STATUS bit 1

diff --git a/rtl/pipe_ctrl_core.sv b/rtl/pipe_ctrl_core.sv
index e700dd3..f867b4d 100644
--- a/rtl/pipe_ctrl_core.sv
+++ b/rtl/pipe_ctrl_core.sv
@@ -90,7 +90,7 @@ module pipe_ctrl_core (
     end else begin
       flags <= (flags & ~flag_clear) | flag_set;
       status <= (status & ~status_clear) | status_set;
-      status_reserved <= (status_reserved & ~reserved_clear) | reserved_set;
+      status_reserved <= ((status_reserved & ~reserved_clear) | reserved_set) & fabric_rst_core_n;
     end
   end
 
