deliberate test fault, not a design change: SECURE is taken while a memory test runs.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -279,7 +279,7 @@
       case (access_addr)
         WORD_CTRL: begin
           enable <= access_wdata[0];
-          if (test_allowed) begin
+          if (!enable && idle) begin
             secure <= access_wdata[1];
           end
         end
