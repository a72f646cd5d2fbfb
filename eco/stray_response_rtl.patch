--- a/rtl/gqr_fetch_slots.sv
+++ b/rtl/gqr_fetch_slots.sv
@@ -85,6 +85,8 @@
   input  logic                   fill_rsp_err,
   input  logic [47:4]            st_base,
   output logic                   fetch_issued,
+  output logic                   fill_stray,
+  output logic [4:0]             fill_stray_id,
 
   output logic                   idle
 );
@@ -357,6 +359,8 @@
 
   // fill responses, one held at a time
   logic                   response_valid;
+  logic                   response_known;
+  logic                   response_held;
   logic [WALKER_BITS-1:0] response_walker;
   logic                   response_error;
   logic [255:0]           response_line;
@@ -402,9 +406,9 @@
 
   // Wait while stage 6 or a stage-2 result writes walkers, so that no walker merges onto a fetch in the cycle
   // in which that fetch's result is handed to the walkers merged on it.
-  assign go3 = response_valid && !take6 && !s2_result_valid && !result_valid && !(response_install && install_valid)
+  assign go3 = response_held && !take6 && !s2_result_valid && !result_valid && !(response_install && install_valid)
                && (response_st || response_s2 || response_cd);
-  assign consume3 = go3 || (response_valid && !(response_st || response_s2 || response_cd));
+  assign consume3 = go3 || (response_held && !(response_st || response_s2 || response_cd));
 
   for (genvar w = 0; w < N; w++) begin : g_target3
     assign target3[w] = (response_walker == WALKER_BITS'(w))
@@ -412,6 +416,30 @@
                         || (response_s2 && phase[w] == S2_MERGED && source[w] == response_walker);
   end
 
+  // fetch slots whose request has gone out on the fill port and whose response has not been taken
+  logic [N-1:0] outstanding;
+
+  // Every response taken clears the flag of the slot its id names, which for an unexpected one is clear already.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      outstanding <= '0;
+    end else begin
+      for (int w = 0; w < N; w++) begin
+        if (fetch_issued && fill_req_id == 5'(w)) begin
+          outstanding[w] <= 1'b1;
+        end else if (fill_rsp_valid && fill_rsp_ready && fill_rsp_id == 5'(w)) begin
+          outstanding[w] <= 1'b0;
+        end
+      end
+    end
+  end
+
+  // A response whose id names no slot with an outstanding request is held for one cycle as unknown and then
+  // dropped: the rest of the miss path sees only known responses.
+  assign response_held = response_valid && response_known;
+  assign fill_stray = response_valid && !response_known;
+  assign fill_stray_id = response_walker;
+
   // the fill port opens one cycle after axi_bready, when the whole core is initialized
   logic initialized_last;
 
@@ -422,8 +450,8 @@
       initialized_last <= 1'b0;
     end else begin
       initialized_last <= initialized;
-      response_valid <= (response_valid && !consume3) || (fill_rsp_valid && fill_rsp_ready);
-      fill_rsp_ready <= initialized_last && !((response_valid && !consume3) || (fill_rsp_valid && fill_rsp_ready));
+      response_valid <= (response_held && !consume3) || (fill_rsp_valid && fill_rsp_ready);
+      fill_rsp_ready <= initialized_last && !((response_held && !consume3) || (fill_rsp_valid && fill_rsp_ready));
     end
   end
 
@@ -431,6 +459,7 @@
   always_ff @(posedge clk) begin
     if (fill_rsp_ready) begin
       response_walker <= WALKER_BITS'(fill_rsp_id);
+      response_known <= fill_rsp_id < 5'(N) && outstanding[slot(WALKER_BITS'(fill_rsp_id))];
       response_error <= fill_rsp_err;
       response_line <= fill_rsp_data;
     end
@@ -953,7 +982,7 @@
   assign info_has_st = has_st[slot(info_walker)];
   assign info_vmid = vmid[slot(info_walker)];
 
-  assign idle = !(|busy) && !response_valid && !install_valid && !fill_req_valid && !probe_valid && !s2_op_valid
+  assign idle = !(|busy) && !response_held && !install_valid && !fill_req_valid && !probe_valid && !s2_op_valid
                 && !complete_valid && !stage_valid && !sum_valid && !lookup_valid && !result_valid;
 
 endmodule
--- a/rtl/gqr_miss_tracker.sv
+++ b/rtl/gqr_miss_tracker.sv
@@ -92,6 +92,8 @@
   input  logic         fill_rsp_err,
   input  logic [47:4]  st_base,
   output logic         fetch_issued,
+  output logic         fill_stray,
+  output logic [4:0]   fill_stray_id,
 
   input  logic         ingress_idle,
   output logic         front_idle
@@ -215,6 +217,8 @@
     .fill_rsp_err     (fill_rsp_err),
     .st_base          (st_base),
     .fetch_issued     (fetch_issued),
+    .fill_stray       (fill_stray),
+    .fill_stray_id    (fill_stray_id),
     .idle             (walkers_idle)
   );
 
--- a/rtl/gqr_reg_core.sv
+++ b/rtl/gqr_reg_core.sv
@@ -61,7 +61,9 @@
   input  logic [19:0]  queue_error_ssid,
   input  logic         response_valid,
   input  logic         response_error,
-  input  logic [5:0]   response_queue
+  input  logic [5:0]   response_queue,
+  input  logic         fill_stray,
+  input  logic [4:0]   fill_stray_id
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4751_5201;
@@ -114,7 +116,7 @@
   // registers
   logic        error_valid;
   logic        error_lost;
-  logic [2:0]  error_cause;
+  logic [3:0]  error_cause;
   logic [5:0]  error_queue;
   logic [15:0] error_sid;
   logic [19:0] error_ssid;
@@ -145,14 +147,16 @@
   logic        event_response;
   logic        event_response_error;
   logic [5:0]  event_response_queue;
+  logic        event_stray;
+  logic [4:0]  event_stray_id;
 
   // error log inputs
   logic        error_clear;
   logic        error_open;
   logic        error_any;
   logic        error_many;
-  logic [1:0]  error_number;
-  logic [2:0]  error_new_cause;
+  logic [2:0]  error_number;
+  logic [3:0]  error_new_cause;
   logic [5:0]  error_new_queue;
   logic [15:0] error_new_sid;
   logic [19:0] error_new_ssid;
@@ -178,7 +182,7 @@
       WORD_ST_BASE_HI: direct_rdata = {16'd0, st_base[47:32]};
       WORD_INV: direct_rdata = {inv_sid, 14'd0, inv_kind};
       WORD_INV_SSID: direct_rdata = {12'd0, inv_ssid};
-      WORD_ERR_LOG0: direct_rdata = {error_sid, 2'd0, error_queue, 1'd0, error_cause, 2'd0, error_lost, error_valid};
+      WORD_ERR_LOG0: direct_rdata = {error_sid, 2'd0, error_queue, error_cause, 2'd0, error_lost, error_valid};
       WORD_ERR_LOG1: direct_rdata = {12'd0, error_ssid};
       WORD_ERR_COUNT: direct_rdata = {16'd0, error_count};
       WORD_MSG_COUNT: direct_rdata = msg_count;
@@ -353,6 +357,7 @@
       event_queue_error <= 1'b0;
       event_response <= 1'b0;
       event_response_error <= 1'b0;
+      event_stray <= 1'b0;
     end else begin
       event_accepted <= msg_accepted;
       event_fetch <= fetch_issued;
@@ -361,6 +366,7 @@
       event_queue_error <= queue_error;
       event_response <= response_valid;
       event_response_error <= response_valid && response_error;
+      event_stray <= fill_stray;
     end
   end
 
@@ -373,6 +379,7 @@
     event_queue_sid <= queue_error_sid;
     event_queue_ssid <= queue_error_ssid;
     event_response_queue <= response_queue;
+    event_stray_id <= fill_stray_id;
   end
 
   // counters
@@ -393,27 +400,32 @@
   // error log: the first error is kept until a write to ERR_LOG0 clears it
   assign error_clear = direct_write && access_addr == WORD_ERR_LOG0;
   assign error_open = !error_valid || error_clear;
-  assign error_number = 2'(event_queue_error) + 2'(event_front_drop) + 2'(event_response_error);
-  assign error_any = error_number != 2'd0;
-  assign error_many = error_number > 2'd1;
+  assign error_number = 3'(event_queue_error) + 3'(event_front_drop) + 3'(event_response_error) + 3'(event_stray);
+  assign error_any = error_number != 3'd0;
+  assign error_many = error_number > 3'd1;
   assign error_sum = {1'b0, error_count} + 17'(error_number);
 
   always_comb begin
     if (event_queue_error) begin
-      error_new_cause = event_queue_cause;
+      error_new_cause = {1'b0, event_queue_cause};
       error_new_queue = event_queue_queue;
       error_new_sid = event_queue_sid;
       error_new_ssid = event_queue_ssid;
     end else if (event_front_drop) begin
-      error_new_cause = event_front_cause;
+      error_new_cause = {1'b0, event_front_cause};
       error_new_queue = 6'd0;
       error_new_sid = event_front_sid;
       error_new_ssid = event_front_ssid & {20{event_front_cause != 3'd1}};
-    end else begin
-      error_new_cause = 3'd7;
+    end else if (event_response_error) begin
+      error_new_cause = 4'd7;
       error_new_queue = event_response_queue;
       error_new_sid = 16'd0;
       error_new_ssid = 20'd0;
+    end else begin
+      error_new_cause = 4'd8;
+      error_new_queue = {1'b0, event_stray_id};
+      error_new_sid = 16'd0;
+      error_new_ssid = 20'd0;
     end
   end
 
@@ -421,7 +433,7 @@
     if (!reset_n) begin
       error_valid <= 1'b0;
       error_lost <= 1'b0;
-      error_cause <= 3'd0;
+      error_cause <= 4'd0;
       error_queue <= 6'd0;
       error_sid <= 16'd0;
       error_ssid <= 20'd0;
--- a/rtl/gqr_top.sv
+++ b/rtl/gqr_top.sv
@@ -249,6 +249,8 @@
   logic [15:0] drop_sid;
   logic [19:0] drop_ssid;
   logic        fetch_issued;
+  logic        fill_stray;
+  logic [4:0]  fill_stray_id;
 
   // stage-2 cache
   logic                   s2_op_valid;
@@ -885,6 +887,8 @@
     .fill_rsp_err     (fill_rsp_err),
     .st_base          (st_base),
     .fetch_issued     (fetch_issued),
+    .fill_stray       (fill_stray),
+    .fill_stray_id    (fill_stray_id),
     .ingress_idle     (ingress_idle),
     .front_idle       (front_idle)
   );
@@ -1083,7 +1087,9 @@
     .queue_error_ssid  (queue_error_ssid),
     .response_valid    (response_valid),
     .response_error    (response_error),
-    .response_queue    (response_queue)
+    .response_queue    (response_queue),
+    .fill_stray        (fill_stray),
+    .fill_stray_id     (fill_stray_id)
   );
 
   // register port; the reg_clk half runs on reg_clk in every mode
