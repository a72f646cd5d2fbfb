deliberate test fault, not a design change: the id of an unexpected response is logged one bit too high.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -423,7 +423,7 @@
       error_new_ssid = 20'd0;
     end else begin
       error_new_cause = 4'd8;
-      error_new_queue = {1'b0, event_stray_id};
+      error_new_queue = {event_stray_id, 1'b0};
       error_new_sid = 16'd0;
       error_new_ssid = 20'd0;
     end
