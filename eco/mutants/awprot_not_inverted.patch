deliberate test fault, not a design change: axi_awprot[1] is SECURE instead of its inverse.
--- a/rtl/gqr_axi_writer.sv
+++ b/rtl/gqr_axi_writer.sv
@@ -189,7 +189,7 @@
   assign axi_awburst = 2'd1;
   assign axi_awlock = 1'b0;
   assign axi_awcache = 4'b0011;
-  assign axi_awprot = {1'b0, !write_secure, 1'b0};
+  assign axi_awprot = {1'b0, write_secure, 1'b0};
   assign axi_awqos = 4'd0;
 
   // SECURE from the register file, registered beside the port for the output budget
