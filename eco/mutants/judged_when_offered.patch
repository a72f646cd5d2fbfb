deliberate test fault, not a design change: a response is judged by the flag of the cycle in which it was first offered, not the cycle in which it is taken.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -455,11 +455,21 @@
     end
   end
 
+  logic offer_open;
+  logic offer_known;
+
+  always_ff @(posedge clk) begin
+    offer_open <= fill_rsp_valid && !fill_rsp_ready;
+    if (fill_rsp_valid && !offer_open) begin
+      offer_known <= fill_rsp_id < 5'(N) && outstanding[slot(WALKER_BITS'(fill_rsp_id))];
+    end
+  end
+
   // captured whenever the register is free, so the valid input reaches only the valid flop
   always_ff @(posedge clk) begin
     if (fill_rsp_ready) begin
       response_walker <= WALKER_BITS'(fill_rsp_id);
-      response_known <= fill_rsp_id < 5'(N) && outstanding[slot(WALKER_BITS'(fill_rsp_id))];
+      response_known <= offer_open ? offer_known : fill_rsp_id < 5'(N) && outstanding[slot(WALKER_BITS'(fill_rsp_id))];
       response_error <= fill_rsp_err;
       response_line <= fill_rsp_data;
     end
