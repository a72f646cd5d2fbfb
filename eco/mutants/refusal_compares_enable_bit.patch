deliberate test fault, not a design change: the refusal compares wdata[0] with SECURE.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -170,7 +170,7 @@
   assign direct_write = access_valid && access_write && access_state == ACCESS_IDLE && !queue_access;
   assign test_request = direct_write && access_addr == WORD_MBIST && access_wdata[0];
   assign test_allowed = !enable && idle && test_state == TEST_IDLE;
-  assign secure_refused = direct_write && access_addr == WORD_CTRL && access_wdata[1] != secure && !test_allowed;
+  assign secure_refused = direct_write && access_addr == WORD_CTRL && access_wdata[0] != secure && !test_allowed;
   assign pipeline_open = core_ready && test_state == TEST_IDLE;
 
   always_comb begin
