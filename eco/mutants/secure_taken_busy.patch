deliberate test fault, not a design change: SECURE is taken while STATUS.IDLE is 0.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -279,7 +279,7 @@
       case (access_addr)
         WORD_CTRL: begin
           enable <= access_wdata[0];
-          if (test_allowed) begin
+          if (!enable && test_state == TEST_IDLE) begin
             secure <= access_wdata[1];
           end
         end
