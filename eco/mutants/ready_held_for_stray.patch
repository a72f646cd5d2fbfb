deliberate test fault, not a design change: fill_rsp_ready stays low while an unknown response waits in the register.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -451,7 +451,7 @@
     end else begin
       initialized_last <= initialized;
       response_valid <= (response_held && !consume3) || (fill_rsp_valid && fill_rsp_ready);
-      fill_rsp_ready <= initialized_last && !((response_held && !consume3) || (fill_rsp_valid && fill_rsp_ready));
+      fill_rsp_ready <= initialized_last && !((response_valid && !consume3) || (fill_rsp_valid && fill_rsp_ready));
     end
   end
 
