deliberate test fault, not a design change: an unexpected response is logged ahead of a write response error of the same cycle.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -416,14 +416,14 @@
       error_new_queue = 6'd0;
       error_new_sid = event_front_sid;
       error_new_ssid = event_front_ssid & {20{event_front_cause != 3'd1}};
-    end else if (event_response_error) begin
-      error_new_cause = 4'd7;
-      error_new_queue = event_response_queue;
+    end else if (event_stray) begin
+      error_new_cause = 4'd8;
+      error_new_queue = {1'b0, event_stray_id};
       error_new_sid = 16'd0;
       error_new_ssid = 20'd0;
     end else begin
-      error_new_cause = 4'd8;
-      error_new_queue = {1'b0, event_stray_id};
+      error_new_cause = 4'd7;
+      error_new_queue = event_response_queue;
       error_new_sid = 16'd0;
       error_new_ssid = 20'd0;
     end
