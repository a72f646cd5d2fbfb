deliberate test fault, not a design change: SECURE keeps its value through a core reset.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -270,7 +270,6 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       enable <= 1'b0;
-      secure <= 1'b0;
       st_base <= '0;
       inv_kind <= 2'd0;
       inv_sid <= 16'd0;
