deliberate test fault, not a design change: ERR_COUNT does not add unexpected responses, though the log records them.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -403,7 +403,7 @@
   assign error_number = 3'(event_queue_error) + 3'(event_front_drop) + 3'(event_response_error) + 3'(event_stray);
   assign error_any = error_number != 3'd0;
   assign error_many = error_number > 3'd1;
-  assign error_sum = {1'b0, error_count} + 17'(error_number);
+  assign error_sum = {1'b0, error_count} + 17'(error_number - 3'(event_stray));
 
   always_comb begin
     if (event_queue_error) begin
