deliberate test bug: writing 1 to STATUS bit 0 clears bit 1, and writing 1 to bit 1 does not

diff --git a/rtl/pipe_ctrl_core.sv b/rtl/pipe_ctrl_core.sv
index e700dd3..ab50761 100644
--- a/rtl/pipe_ctrl_core.sv
+++ b/rtl/pipe_ctrl_core.sv
@@ -80,7 +80,7 @@ module pipe_ctrl_core (
   // sticky flags and status, a new event wins over its clear
   assign flag_clear = write_flags ? request_data : 32'd0;
   assign status_clear = write_status & request_data[0];
-  assign reserved_clear = write_status & request_data[1];
+  assign reserved_clear = write_status & request_data[0];
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_sync_n) begin
