deliberate test fault, not a design change: a read of CTRL returns 0 in bit 1.
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -178,7 +178,7 @@
     direct_rdata = 32'd0;
     case (access_addr)
       WORD_ID: direct_rdata = ID_VALUE;
-      WORD_CTRL: direct_rdata = {30'd0, secure, enable};
+      WORD_CTRL: direct_rdata = {31'd0, enable};
       WORD_STATUS: direct_rdata = {30'd0, test_state != TEST_IDLE, idle};
       WORD_CONFIG: direct_rdata = {16'd0, 8'd128, 3'd0, 5'(MISS_ENTRIES)};
       WORD_ST_BASE_LO: direct_rdata = {st_base[31:4], 4'd0};
