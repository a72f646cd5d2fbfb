deliberate test fault, not a design change: ID reads revision 1.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -67,7 +67,7 @@
   input  logic [4:0]   fill_stray_id
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4751_5203;
+  localparam logic [31:0] ID_VALUE = 32'h4751_5201;
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
   localparam logic [9:0] WORD_STATUS = 10'h002;
