deliberate test fault, not a design change: a slot becomes outstanding while its request is offered, before fill_req_ready takes it.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -425,7 +425,7 @@
       outstanding <= '0;
     end else begin
       for (int w = 0; w < N; w++) begin
-        if (fetch_issued && fill_req_id == 5'(w)) begin
+        if (fill_req_valid && fill_req_id == 5'(w)) begin
           outstanding[w] <= 1'b1;
         end else if (fill_rsp_valid && fill_rsp_ready && fill_rsp_id == 5'(w)) begin
           outstanding[w] <= 1'b0;
