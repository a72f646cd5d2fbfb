--- a/rtl/gqr_axi_writer.sv
+++ b/rtl/gqr_axi_writer.sv
@@ -6,6 +6,7 @@
   input  logic         reset_n,
   input  logic         scan_en,
   input  logic         initialized,
+  input  logic         secure,
 
   // pipeline side
   output logic         stall,
@@ -73,6 +74,9 @@
   logic                  address_pop;
   logic                  data_pop;
 
+  // protection of the write address channel
+  logic                  write_secure;
+
   // writes without a response
   logic [7:0]            pending;
   logic [7:0]            pending_next;
@@ -185,9 +189,14 @@
   assign axi_awburst = 2'd1;
   assign axi_awlock = 1'b0;
   assign axi_awcache = 4'b0011;
-  assign axi_awprot = 3'd0;
+  assign axi_awprot = {1'b0, !write_secure, 1'b0};
   assign axi_awqos = 4'd0;
 
+  // SECURE from the register file, registered beside the port for the output budget
+  always_ff @(posedge clk) begin
+    write_secure <= secure;
+  end
+
   // data channel
   assign axi_wdata = {data_high, data_low};
   assign axi_wstrb = {{16{strobe_high}}, {16{strobe_low}}};
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -16,6 +16,7 @@
 
   // control
   output logic         enable,
+  output logic         secure,
   output logic [47:4]  st_base,
   output logic         inv_start,
   output logic [1:0]   inv_kind,
@@ -66,7 +67,7 @@
   input  logic [4:0]   fill_stray_id
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4751_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4751_5203;
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
   localparam logic [9:0] WORD_STATUS = 10'h002;
@@ -111,6 +112,7 @@
   logic        direct_write;
   logic        test_request;
   logic        test_allowed;
+  logic        secure_refused;
   logic        pipeline_open;
 
   // registers
@@ -168,6 +170,7 @@
   assign direct_write = access_valid && access_write && access_state == ACCESS_IDLE && !queue_access;
   assign test_request = direct_write && access_addr == WORD_MBIST && access_wdata[0];
   assign test_allowed = !enable && idle && test_state == TEST_IDLE;
+  assign secure_refused = direct_write && access_addr == WORD_CTRL && access_wdata[1] != secure && !test_allowed;
   assign pipeline_open = core_ready && test_state == TEST_IDLE;
 
   always_comb begin
@@ -175,7 +178,7 @@
     direct_rdata = 32'd0;
     case (access_addr)
       WORD_ID: direct_rdata = ID_VALUE;
-      WORD_CTRL: direct_rdata = {31'd0, enable};
+      WORD_CTRL: direct_rdata = {30'd0, secure, enable};
       WORD_STATUS: direct_rdata = {30'd0, test_state != TEST_IDLE, idle};
       WORD_CONFIG: direct_rdata = {16'd0, 8'd128, 3'd0, 5'(MISS_ENTRIES)};
       WORD_ST_BASE_LO: direct_rdata = {st_base[31:4], 4'd0};
@@ -255,23 +258,31 @@
       qreg_offset <= access_addr[4:2];
       qreg_wdata <= access_wdata;
       access_rdata <= (queue_access || access_write) ? 32'd0 : direct_rdata;
-      access_err <= queue_access ? !queue_mapped : (!direct_mapped || (test_request && !test_allowed));
+      access_err <= queue_access ? !queue_mapped : (!direct_mapped || (test_request && !test_allowed) || secure_refused);
     end else if (access_state == ACCESS_QUEUE_RUN && qreg_done) begin
       access_rdata <= qreg_write ? 32'd0 : qreg_rdata;
     end
   end
 
   // control registers
+  // SECURE changes only while no write can be in flight, under the rule that starts a memory test, so that the
+  // write address channel never changes its protection bits while a write waits for axi_awready.
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       enable <= 1'b0;
+      secure <= 1'b0;
       st_base <= '0;
       inv_kind <= 2'd0;
       inv_sid <= 16'd0;
       inv_ssid <= 20'd0;
     end else if (direct_write) begin
       case (access_addr)
-        WORD_CTRL: enable <= access_wdata[0];
+        WORD_CTRL: begin
+          enable <= access_wdata[0];
+          if (test_allowed) begin
+            secure <= access_wdata[1];
+          end
+        end
         WORD_ST_BASE_LO: st_base[31:4] <= access_wdata[31:4];
         WORD_ST_BASE_HI: st_base[47:32] <= access_wdata[15:0];
         WORD_INV: begin
--- a/rtl/gqr_top.sv
+++ b/rtl/gqr_top.sv
@@ -123,6 +123,7 @@
   logic stall;
   logic replay_go;
   logic enable;
+  logic secure;
   logic mbist_active;
   logic init_done;
   logic front_init_done;
@@ -767,6 +768,7 @@
     .reset_n             (core_reset_n),
     .scan_en             (scan_en),
     .initialized         (core_initialized),
+    .secure              (secure),
     .stall               (stall),
     .axi_idle            (axi_idle),
     .write_valid         (write_valid),
@@ -1050,6 +1052,7 @@
     .access_rdata      (access_rdata),
     .access_err        (access_err),
     .enable            (enable),
+    .secure            (secure),
     .st_base           (st_base),
     .inv_start         (inv_start),
     .inv_kind          (inv_kind),
