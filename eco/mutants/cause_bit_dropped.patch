deliberate test fault, not a design change: ERR_LOG0 reads the cause without its new top bit, so cause 8 reads as 0.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -182,7 +182,7 @@
       WORD_ST_BASE_HI: direct_rdata = {16'd0, st_base[47:32]};
       WORD_INV: direct_rdata = {inv_sid, 14'd0, inv_kind};
       WORD_INV_SSID: direct_rdata = {12'd0, inv_ssid};
-      WORD_ERR_LOG0: direct_rdata = {error_sid, 2'd0, error_queue, error_cause, 2'd0, error_lost, error_valid};
+      WORD_ERR_LOG0: direct_rdata = {error_sid, 2'd0, error_queue, 1'd0, error_cause[2:0], 2'd0, error_lost, error_valid};
       WORD_ERR_LOG1: direct_rdata = {12'd0, error_ssid};
       WORD_ERR_COUNT: direct_rdata = {16'd0, error_count};
       WORD_MSG_COUNT: direct_rdata = msg_count;
