deliberate test fault, not a design change: a response taken in its request's handshake cycle clears the flag that the handshake sets.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -425,10 +425,10 @@
       outstanding <= '0;
     end else begin
       for (int w = 0; w < N; w++) begin
-        if (fetch_issued && fill_req_id == 5'(w)) begin
-          outstanding[w] <= 1'b1;
-        end else if (fill_rsp_valid && fill_rsp_ready && fill_rsp_id == 5'(w)) begin
+        if (fill_rsp_valid && fill_rsp_ready && fill_rsp_id == 5'(w)) begin
           outstanding[w] <= 1'b0;
+        end else if (fetch_issued && fill_req_id == 5'(w)) begin
+          outstanding[w] <= 1'b1;
         end
       end
     end
