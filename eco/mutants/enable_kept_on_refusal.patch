deliberate test fault, not a design change: a refused CTRL write leaves ENABLE as it is.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -278,7 +278,9 @@
     end else if (direct_write) begin
       case (access_addr)
         WORD_CTRL: begin
-          enable <= access_wdata[0];
+          if (!secure_refused) begin
+            enable <= access_wdata[0];
+          end
           if (test_allowed) begin
             secure <= access_wdata[1];
           end
