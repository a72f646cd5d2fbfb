deliberate test fault, not a design change: the id is not compared with MISS_ENTRIES, so an id of 8 or more acts on the slot of its low bits.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -459,7 +459,7 @@
   always_ff @(posedge clk) begin
     if (fill_rsp_ready) begin
       response_walker <= WALKER_BITS'(fill_rsp_id);
-      response_known <= fill_rsp_id < 5'(N) && outstanding[slot(WALKER_BITS'(fill_rsp_id))];
+      response_known <= outstanding[slot(WALKER_BITS'(fill_rsp_id))];
       response_error <= fill_rsp_err;
       response_line <= fill_rsp_data;
     end
