deliberate test fault, not a design change: a write to ERR_LOG0 wins over an error of the same cycle, which only sets LOST before the clear.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -399,7 +399,7 @@
 
   // error log: the first error is kept until a write to ERR_LOG0 clears it
   assign error_clear = direct_write && access_addr == WORD_ERR_LOG0;
-  assign error_open = !error_valid || error_clear;
+  assign error_open = !error_valid;
   assign error_number = 3'(event_queue_error) + 3'(event_front_drop) + 3'(event_response_error) + 3'(event_stray);
   assign error_any = error_number != 3'd0;
   assign error_many = error_number > 3'd1;
