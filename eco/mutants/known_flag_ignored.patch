deliberate test fault, not a design change: the miss path sees every response in the register, known or not.
--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -436,7 +436,7 @@
 
   // A response whose id names no slot with an outstanding request is held for one cycle as unknown and then
   // dropped: the rest of the miss path sees only known responses.
-  assign response_held = response_valid && response_known;
+  assign response_held = response_valid;
   assign fill_stray = response_valid && !response_known;
   assign fill_stray_id = response_walker;
 
