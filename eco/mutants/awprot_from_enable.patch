deliberate test fault, not a design change: the write master takes CTRL.ENABLE as SECURE.
--- a/rtl/gqr_top.sv
+++ b/rtl/gqr_top.sv
@@ -768,7 +768,7 @@
     .reset_n             (core_reset_n),
     .scan_en             (scan_en),
     .initialized         (core_initialized),
-    .secure              (secure),
+    .secure              (enable),
     .stall               (stall),
     .axi_idle            (axi_idle),
     .write_valid         (write_valid),
