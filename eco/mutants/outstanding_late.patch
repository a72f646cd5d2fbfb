deliberate test fault, not a design change: a slot becomes outstanding one cycle after its request is taken.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -418,6 +418,13 @@
 
   // fetch slots whose request has gone out on the fill port and whose response has not been taken
   logic [N-1:0] outstanding;
+  logic         issued_last;
+  logic [4:0]   issued_id_last;
+
+  always_ff @(posedge clk) begin
+    issued_last <= fetch_issued;
+    issued_id_last <= fill_req_id;
+  end
 
   // Every response taken clears the flag of the slot its id names, which for an unexpected one is clear already.
   always_ff @(posedge clk) begin
@@ -425,7 +432,7 @@
       outstanding <= '0;
     end else begin
       for (int w = 0; w < N; w++) begin
-        if (fetch_issued && fill_req_id == 5'(w)) begin
+        if (issued_last && issued_id_last == 5'(w)) begin
           outstanding[w] <= 1'b1;
         end else if (fill_rsp_valid && fill_rsp_ready && fill_rsp_id == 5'(w)) begin
           outstanding[w] <= 1'b0;
