deliberate test fault, not a design change: a refused SECURE change is answered without reg_err.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -258,7 +258,7 @@
       qreg_offset <= access_addr[4:2];
       qreg_wdata <= access_wdata;
       access_rdata <= (queue_access || access_write) ? 32'd0 : direct_rdata;
-      access_err <= queue_access ? !queue_mapped : (!direct_mapped || (test_request && !test_allowed) || secure_refused);
+      access_err <= queue_access ? !queue_mapped : (!direct_mapped || (test_request && !test_allowed));
     end else if (access_state == ACCESS_QUEUE_RUN && qreg_done) begin
       access_rdata <= qreg_write ? 32'd0 : qreg_rdata;
     end
