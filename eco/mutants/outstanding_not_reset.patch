deliberate test fault, not a design change: the outstanding flags keep their value through a core reset.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -421,9 +421,7 @@
 
   // Every response taken clears the flag of the slot its id names, which for an unexpected one is clear already.
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      outstanding <= '0;
-    end else begin
+    begin
       for (int w = 0; w < N; w++) begin
         if (fetch_issued && fill_req_id == 5'(w)) begin
           outstanding[w] <= 1'b1;
