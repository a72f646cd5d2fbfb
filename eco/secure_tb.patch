--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=resets",
       "+test=spacing",
       "+test=backpressure",
-      "+test=registers",
+      "+test=registers +secure",
       "+test=mbist",
       "+test=shift",
       "+test=review",
--- a/tb/gqr_tb.sv
+++ b/tb/gqr_tb.sv
@@ -104,6 +104,12 @@
   logic core_judge = 1'b0;
   logic reg_judge = 1'b0;
 
+  // CTRL.SECURE as the bench wrote it; awprot may show either value while a write that changes it is in progress,
+  // and in the first four cycles of a core reset
+  bit secure = 1'b0;
+  bit secure_changing = 1'b0;
+  logic secure_known;
+
   gqr_top dut (
     .clk,
     .rst_n,
@@ -196,6 +202,8 @@
     .clk,
     .rst_n,
     .judge(core_judge),
+    .secure,
+    .secure_known,
     .axi_awvalid,
     .axi_awready,
     .axi_awid,
@@ -268,6 +276,7 @@
   bit mbist_window = 1'b0;
   bit run_ready = 1'b0;
   bit stray_after = 1'b0;
+  bit secure_after = 1'b0;
 
   // acceptance record
   longint unsigned accepted [2];
@@ -279,6 +288,8 @@
   int reg_fall_cycles = 0;
   bit quiet_reported = 1'b0;
 
+  assign secure_known = !secure_changing && (rst_n || core_fall_cycles >= 4);
+
   // writes captured for the directed cases
   bit capture = 1'b0;
   logic [5:0] captured_queue [$];
@@ -319,6 +330,8 @@
   `include "gqr_tb_cases.svh"
   `include "gqr_tb_case_runner.svh"
   `include "gqr_tb_stray.svh"
+  `include "gqr_tb_reuse.svh"
+  `include "gqr_tb_secure.svh"
 
   // cycle counts
   always @(posedge clk)
@@ -436,6 +449,7 @@
     if ($value$plusargs("seed=%d", value))
       seed = value;
     stray_after = $test$plusargs("stray");
+    secure_after = $test$plusargs("secure");
     random_state = next_random(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
     u_cmd.random_state = next_random(seed ^ 64'h1111);
     u_prq.random_state = next_random(seed ^ 64'h2222);
@@ -445,7 +459,7 @@
     accepted[1] = 0;
     $display("BENCH run %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
     if (!(test_name inside {"workload", "miss", "errors", "resets", "spacing", "backpressure", "registers", "mbist",
-                            "shift", "review", "cases", "random", "stray"})) begin
+                            "shift", "review", "cases", "random", "stray", "secure"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -557,6 +571,14 @@
     end
   end
 
+  initial begin
+    wait (run_ready);
+    if (test_name == "secure") begin
+      test_secure();
+      finish_run();
+    end
+  end
+
   task automatic finish_run();
     // +stray follows the selected test with the unexpected fill responses
     if (stray_after && total_errors() == 0) begin
@@ -568,6 +590,14 @@
         stray_responses();
       end
     end
+    // +secure follows it with the SECURE checks, which start from a core reset
+    if (secure_after && total_errors() == 0) begin
+      secure_after = 1'b0;
+      if (test_mode)
+        fail("+secure: the block is in test mode when the test ends");
+      else
+        secure_steps();
+    end
     // every queue that the run wrote keeps its drop count and overflow flag as the scoreboard has them
     if (total_errors() == 0 && rst_n && !test_mode && !core_initializing)
       for (int q = 0; q < queue_count; q++)
--- a/tb/gqr_tb_axi.sv
+++ b/tb/gqr_tb_axi.sv
@@ -2,6 +2,8 @@
   input  logic         clk,
   input  logic         rst_n,
   input  logic         judge,
+  input  logic         secure,
+  input  logic         secure_known,
   input  logic         axi_awvalid,
   output logic         axi_awready,
   input  logic [5:0]   axi_awid,
@@ -75,12 +77,21 @@
   longint unsigned aw_count = 0;
   longint unsigned w_count = 0;
   longint unsigned b_count = 0;
+  longint unsigned aw_secure = 0;
+  longint unsigned aw_non_secure = 0;
   int writes_open = 0;
   longint unsigned aw_first_cycle = 0;
   logic last_aw_wait = 1'b0;
   logic last_w_wait = 1'b0;
   logic [5:0] last_awid = '0;
   logic [47:0] last_awaddr = '0;
+  logic [7:0] last_awlen = '0;
+  logic [2:0] last_awsize = '0;
+  logic [1:0] last_awburst = '0;
+  logic last_awlock = 1'b0;
+  logic [3:0] last_awcache = '0;
+  logic [2:0] last_awprot = '0;
+  logic [3:0] last_awqos = '0;
   logic [255:0] last_wdata = '0;
   logic [31:0] last_wstrb = '0;
   logic [5:0] b_queue = '0;
@@ -178,15 +189,24 @@
           fail("axi_awvalid unknown");
         if (axi_wvalid !== 1'b0 && axi_wvalid !== 1'b1)
           fail("axi_wvalid unknown");
-        if (last_aw_wait && (axi_awvalid !== 1'b1 || axi_awid !== last_awid || axi_awaddr !== last_awaddr))
-          fail("write address withdrawn or changed before axi_awready");
+        if (last_aw_wait && (axi_awvalid !== 1'b1 || axi_awid !== last_awid || axi_awaddr !== last_awaddr
+                             || axi_awlen !== last_awlen || axi_awsize !== last_awsize || axi_awburst !== last_awburst
+                             || axi_awlock !== last_awlock || axi_awcache !== last_awcache
+                             || axi_awprot !== last_awprot || axi_awqos !== last_awqos))
+          fail($sformatf("write address withdrawn or changed before axi_awready (prot %0d, then %0d)", last_awprot,
+                         axi_awprot));
         if (last_w_wait && (axi_wvalid !== 1'b1 || axi_wdata !== last_wdata || axi_wstrb !== last_wstrb))
           fail("write data withdrawn or changed before axi_wready");
-        // the attributes and wlast are constant, so they are held to their values in every cycle
+        // the attributes and wlast are held to their values in every cycle, and the protection bits to the value
+        // that CTRL.SECURE gives: Non-secure (bit 1) unless SECURE is 1
         if (axi_awlen !== 8'd0 || axi_awsize !== 3'd4 || axi_awburst !== 2'd1 || axi_awlock !== 1'b0
-            || axi_awcache !== 4'b0011 || axi_awprot !== 3'd0 || axi_awqos !== 4'd0 || axi_wlast !== 1'b1)
-          fail($sformatf("write attributes len %0d size %0d burst %0d lock %0d cache %0d prot %0d qos %0d last %0d",
-                         axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot, axi_awqos, axi_wlast));
+            || axi_awcache !== 4'b0011 || axi_awqos !== 4'd0 || axi_wlast !== 1'b1)
+          fail($sformatf("write attributes len %0d size %0d burst %0d lock %0d cache %0d qos %0d last %0d",
+                         axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awqos, axi_wlast));
+        if (secure_known && axi_awprot !== {1'b0, !secure, 1'b0})
+          fail($sformatf("axi_awprot %b with CTRL.SECURE %0d", axi_awprot, secure));
+        if (!secure_known && axi_awprot !== 3'b000 && axi_awprot !== 3'b010)
+          fail($sformatf("axi_awprot %b while CTRL.SECURE changes", axi_awprot));
         if (axi_awvalid === 1'b1 && axi_awaddr[3:0] !== 4'd0)
           fail($sformatf("write address %h not 16-byte aligned", axi_awaddr));
       end
@@ -208,6 +228,10 @@
         addresses.push_back(entry);
         aw_count <= aw_count + 1;
         writes_open++;
+        if (axi_awprot === 3'b000)
+          aw_secure++;
+        else
+          aw_non_secure++;
       end
       if (w_take) begin
         beat_t beat;
@@ -245,6 +269,13 @@
       last_w_wait <= judge && axi_wvalid === 1'b1 && !wready_q;
       last_awid <= axi_awid;
       last_awaddr <= axi_awaddr;
+      last_awlen <= axi_awlen;
+      last_awsize <= axi_awsize;
+      last_awburst <= axi_awburst;
+      last_awlock <= axi_awlock;
+      last_awcache <= axi_awcache;
+      last_awprot <= axi_awprot;
+      last_awqos <= axi_awqos;
       last_wdata <= axi_wdata;
       last_wstrb <= axi_wstrb;
 
--- a/tb/gqr_tb_fill.sv
+++ b/tb/gqr_tb_fill.sv
@@ -23,6 +23,7 @@
   bit hold_line_active = 1'b0;
   logic [42:0] hold_line = '0;
   bit held_lines [logic [42:0]];
+  bit hold_all = 1'b0;
   bit read_at_request = 1'b0;
 
   // fetch slots as seen from the port
@@ -55,7 +56,7 @@
 
   // unexpected responses, offered between the normal ones: a given id, a slot with no request outstanding, the
   // response just taken once more, the slot of a request that still waits for fill_req_ready, the last response of
-  // that slot once more, or a given id with given data
+  // that slot once more, or a given id with given data; and given data for a slot whose request has been taken
   int stray_kind [$];
   logic [4:0] stray_id [$];
   logic [255:0] stray_data [$];
@@ -82,6 +83,7 @@
   longint unsigned judged_request = 0;
   bit early_offered = 1'b0;
   bit early_armed = 1'b0;
+  bit ready_low_1 = 1'b0;
   bit next_released = 1'b0;
   logic [4:0] next_id = '0;
   bit release_requests = 1'b0;
@@ -168,7 +170,14 @@
   endfunction
 
   function automatic bit judged_head();
-    return stray_kind.size() > 0 && stray_kind[0] >= RESPONSE_EARLY;
+    return stray_kind.size() > 0 && stray_kind[0] >= RESPONSE_EARLY && stray_kind[0] <= RESPONSE_NEXT_CYCLE;
+  endfunction
+
+  function automatic void push_stale(logic [4:0] id, logic [255:0] data, bit error);
+    stray_kind.push_back(RESPONSE_STALE);
+    stray_id.push_back(id);
+    stray_data.push_back(data);
+    stray_error.push_back(error);
   endfunction
 
   function automatic void offer_real(logic [4:0] id, logic [42:0] line, int kind);
@@ -182,10 +191,12 @@
   endfunction
 
   // 0: nothing offered, a normal response may go; 1: offered; 2: the port stays empty for a cycle
-  function automatic int offer_judged(bit took_normal);
+  // An early response goes while a used response waits in the block's response register (fill_rsp_ready low in this
+  // cycle and the one before), so that fill_rsp_ready can still be low when its request is let go.
+  function automatic int offer_judged();
     case (stray_kind[0])
       RESPONSE_EARLY: begin
-        if (!took_normal || !request_waiting())
+        if (fill_rsp_ready !== 1'b0 || !ready_low_1 || !request_waiting())
           return 0;
         offer_real(fill_req_id, fill_req_addr, RESPONSE_EARLY);
         early_offered = 1'b1;
@@ -253,6 +264,8 @@
   endfunction
 
   function automatic bit response_due();
+    if (hold_all)
+      return 1'b0;
     for (int i = 0; i < slot_count; i++)
       if (busy[i] && slot_due[i] <= cycle && !(hold_line_active && slot_line[i] == hold_line)
           && !held_lines.exists(slot_line[i]))
@@ -309,6 +322,17 @@
         data = stray_data[0];
         error = stray_error[0];
       end
+      RESPONSE_STALE: begin
+        if (!busy[id])
+          return 1'b0;
+        rsp_valid_q <= 1'b1;
+        rsp_id_q <= id;
+        rsp_slot <= id;
+        rsp_data_q <= stray_data[0];
+        rsp_err_q <= stray_error[0];
+        pop_stray();
+        return 1'b1;
+      end
       default: begin
         if (id < MISS_ENTRIES && busy[id])
           return 1'b0;
@@ -329,7 +353,7 @@
     int eligible;
     choice = -1;
     eligible = 0;
-    for (int i = 0; i < slot_count; i++) begin
+    for (int i = 0; i < slot_count && !hold_all; i++) begin
       if (busy[i] && slot_due[i] <= cycle && !(hold_line_active && slot_line[i] == hold_line)
           && !held_lines.exists(slot_line[i])) begin
         eligible++;
@@ -370,6 +394,7 @@
       rsp_judged_q <= 1'b0;
       early_offered = 1'b0;
       early_armed = 1'b0;
+      ready_low_1 <= 1'b0;
       next_released = 1'b0;
       release_requests = 1'b0;
       stray_last <= 1'b0;
@@ -451,7 +476,7 @@
         rsp_stray_q <= 1'b0;
         rsp_judged_q <= 1'b0;
         stray_last <= 1'b0;
-        judged = judged_head() ? offer_judged(taken && !fill_rsp_stray) : 0;
+        judged = judged_head() ? offer_judged() : 0;
         if (judged == 2)
           rsp_valid_q <= 1'b0;
         else if (judged == 1)
@@ -463,13 +488,14 @@
         else
           pick_response();
       end
-      // An early response follows a used one, so requests go while none is outstanding.
+      // An early response follows a used response, so requests go while none is outstanding.
       if (hold_requests || early_offered || (stray_kind.size() > 0 && stray_kind[0] == STRAY_AGAIN)
           || (judged_head() && !(stray_kind[0] == RESPONSE_EARLY && outstanding == 0)))
         req_ready_q <= 1'b0;
       if (release_requests)
         req_ready_q <= 1'b1;
       release_requests = 1'b0;
+      ready_low_1 <= fill_rsp_ready === 1'b0;
       outstanding_sum <= outstanding_sum + 64'(outstanding);
     end
   end
--- a/tb/gqr_tb_pkg.sv
+++ b/tb/gqr_tb_pkg.sv
@@ -5,7 +5,7 @@
   localparam int STAGING_SLOTS = 128;
   localparam int QUEUES = 64;
   localparam int GUESTS = 8;
-  localparam logic [31:0] ID_VALUE = 32'h4751_5201;
+  localparam logic [31:0] ID_VALUE = 32'h4751_5203;
 
   // register offsets
   localparam logic [11:0] REG_ID = 12'h000;
@@ -56,6 +56,9 @@
   localparam int RESPONSE_SAME_CYCLE = 7;
   localparam int RESPONSE_NEXT_CYCLE = 8;
 
+  // a response with given data for a slot whose request has been taken, used as that request's response
+  localparam int RESPONSE_STALE = 9;
+
   // the outcome of one message as the specification gives it
   typedef struct packed {
     logic [2:0] cause;
--- a/tb/gqr_tb_reuse.svh
+++ b/tb/gqr_tb_reuse.svh
@@ -0,0 +1,296 @@
+  // Responses used after their slot's reuse (integration notes, "Known limits"): a response that names a slot with a
+  // request outstanding is used as that request's response, whatever request it answers.
+  logic [15:0] reuse_old_sid [MISS_ENTRIES];
+  logic [255:0] reuse_old_data [MISS_ENTRIES];
+  bit reuse_old_busy [MISS_ENTRIES];
+
+  function automatic logic [42:0] cd_line(logic [15:0] sid, logic [19:0] ssid);
+    logic [47:0] address;
+    address = cd_address(sid, ssid);
+    return address[47:5];
+  endfunction
+
+  function automatic int slot_of_line(logic [42:0] line);
+    for (int i = 0; i < MISS_ENTRIES; i++)
+      if (u_fill.busy[i] && u_fill.slot_line[i] == line)
+        return i;
+    return -1;
+  endfunction
+
+  // the message of (sid, ssid) is expected where the descriptor that the block installs sends it
+  function automatic void route(logic [15:0] sid, logic [19:0] ssid, logic [5:0] queue, logic [15:0] vmid);
+    outcome_t outcome;
+    outcome.cause = 3'(CAUSE_NONE);
+    outcome.queue = queue;
+    outcome.vmid = vmid;
+    stale_route[{ssid, sid}] = outcome;
+  endfunction
+
+  function automatic void unroute(logic [15:0] sid, logic [19:0] ssid);
+    stale_route.delete({ssid, sid});
+  endfunction
+
+  task automatic wait_slot_line(int slot, logic [42:0] line, int limit, string what);
+    int waited;
+    waited = 0;
+    while (!(u_fill.busy[slot] && u_fill.slot_line[slot] == line) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!(u_fill.busy[slot] && u_fill.slot_line[slot] == line))
+      fail($sformatf("%s: slot %0d did not request line %h", what, slot, {line, 5'd0}));
+  endtask
+
+  task automatic wait_slot_free(int slot, int limit, string what);
+    int waited;
+    waited = 0;
+    while (u_fill.busy[slot] && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_fill.busy[slot])
+      fail($sformatf("%s: slot %0d still has its request outstanding", what, slot));
+  endtask
+
+  // seven slots fetch for guests 1 to 7 with their responses held, so that every later fetch takes the eighth
+  task automatic hold_seven_slots(output int free, input string what);
+    logic [19:0] ssid;
+    u_fill.hold_all = 1'b1;
+    for (int g = 1; g < GUESTS; g++) begin
+      ssid = stray_cold_key(g, 1'b0);
+      send(g % 2, stray_stream[g], ssid);
+    end
+    wait_outstanding(MISS_ENTRIES - 1, 1000, what);
+    free = -1;
+    for (int i = 0; i < MISS_ENTRIES; i++) begin
+      if (u_fill.busy[i])
+        u_fill.held_lines[u_fill.slot_line[i]] = 1'b1;
+      else
+        free = i;
+    end
+    u_fill.hold_all = 1'b0;
+    if (u_fill.outstanding != MISS_ENTRIES - 1 || free < 0)
+      fail($sformatf("%s: %0d slots held, %0d wanted", what, u_fill.outstanding, MISS_ENTRIES - 1));
+  endtask
+
+  task automatic reuse_responses();
+    clear_log();
+    set_fill(30, 0);
+    reuse_second_response();
+    reuse_across_invalidation();
+    reuse_across_core_reset();
+  endtask
+
+  // A second response to a slot's request, offered once the slot's next request has been taken, is used as that
+  // request's response. The response that it displaces is used by the slot's following request, and that request's
+  // own response then finds the slot idle and is discarded with cause 8.
+  task automatic reuse_second_response();
+    logic [15:0] sid;
+    logic [19:0] first;
+    logic [19:0] second;
+    logic [19:0] third;
+    logic [15:0] vmid;
+    longint unsigned written;
+    longint unsigned fetches;
+    longint unsigned start;
+    int slot;
+    sid = stray_stream[0];
+    vmid = guest_vmid[0];
+    hold_seven_slots(slot, "second response after reuse");
+
+    // three CDs of guest 0 at one offset of their lines, for queues 0, 8 and 0
+    first = stray_cold_key(0, 1'b0);
+    second = stray_cold_key(0, 1'b0);
+    third = stray_cold_key(0, 1'b0);
+    make_cd(sid, first, 6'd0);
+    make_cd(sid, second, 6'd8);
+    make_cd(sid, third, 6'd0);
+
+    // the first request of the free slot is answered
+    written = u_board.writes_seen;
+    send(0, sid, first);
+    wait_written(written + 1, 1000);
+
+    // its response offered again once the slot's next request is taken: the second key gets the first one's CD
+    u_fill.held_lines[cd_line(sid, second)] = 1'b1;
+    u_fill.held_lines[cd_line(sid, third)] = 1'b1;
+    route(sid, second, 6'd0, vmid);
+    send(1, sid, second);
+    wait_slot_line(slot, cd_line(sid, second), 1000, "second response after reuse");
+    u_fill.push_stale(5'(slot), tables.read_line(cd_line(sid, first)), 1'b0);
+    wait_written(written + 2, 1000);
+
+    // the displaced response is used by the slot's following request, whose own response is then discarded
+    route(sid, third, 6'd8, vmid);
+    send(0, sid, third);
+    wait_slot_line(slot, cd_line(sid, third), 1000, "displaced response");
+    u_fill.push_stale(5'(slot), tables.read_line(cd_line(sid, second)), 1'b0);
+    wait_written(written + 3, 1000);
+    wait_slot_free(slot, 100, "displaced response");
+    start = u_fill.strays;
+    u_fill.push_old_response(5'(slot), tables.read_line(cd_line(sid, third)), 1'b0);
+    wait_strays(start + 1, 200, "response displaced to an idle slot");
+    cycles(6);
+    reg_expect(REG_ERR_LOG0, stray_log(5'(slot), 1'b0), 32'h0000_FFFF, "ERR_LOG0 after a displaced response");
+
+    // the CDs installed stay cached: both keys hit and go where they went
+    fetches = u_fill.requests;
+    send(1, sid, second);
+    send(0, sid, third);
+    wait_written(written + 5, 1000);
+    if (u_fill.requests != fetches)
+      fail("a CD installed from a response to another request was fetched again");
+    u_fill.held_lines.delete();
+    drain("second response after reuse");
+    check_counters("second response after reuse");
+
+    // an invalidation of each removes them, and both keys are fetched for their own queues
+    invalidate(2, sid, second);
+    invalidate(2, sid, third);
+    unroute(sid, second);
+    unroute(sid, third);
+    fetches = u_fill.requests;
+    send(0, sid, second);
+    send(1, sid, third);
+    drain("keys fetched again after the invalidations");
+    if (u_fill.requests - fetches < 2)
+      fail("a CD installed from a response to another request survived its invalidation");
+    check_counters("keys fetched again after the invalidations");
+    clear_log();
+  endtask
+
+  // A response to a request made before an INV, offered once a slot's request for the same line is taken after
+  // the command's acknowledge, installs the old descriptor.
+  task automatic reuse_across_invalidation();
+    logic [15:0] sid;
+    logic [19:0] ssid;
+    logic [255:0] old_line;
+    logic [15:0] vmid;
+    longint unsigned written;
+    longint unsigned fetches;
+    longint unsigned start;
+    int before_slot;
+    int slot;
+    sid = stray_stream[0];
+    vmid = guest_vmid[0];
+    ssid = stray_cold_key(0, 1'b0);
+    make_cd(sid, ssid, 6'd0);
+    written = u_board.writes_seen;
+    send(0, sid, ssid);
+    wait_request(cd_address(sid, ssid), 1000);
+    before_slot = slot_of_line(cd_line(sid, ssid));
+    old_line = tables.read_line(cd_line(sid, ssid));
+    wait_written(written + 1, 1000);
+
+    // the CD moves to queue 8 and is invalidated; the acknowledge ends the command
+    drain("before the invalidation");
+    make_cd(sid, ssid, 6'd8);
+    invalidate(2, sid, ssid);
+
+    // the fetch after it is answered with the response from before it
+    u_fill.held_lines[cd_line(sid, ssid)] = 1'b1;
+    route(sid, ssid, 6'd0, vmid);
+    send(1, sid, ssid);
+    wait_request(cd_address(sid, ssid), 1000);
+    slot = slot_of_line(cd_line(sid, ssid));
+    if (slot < 0) begin
+      fail("no fetch after the invalidation");
+      return;
+    end
+    $display("BENCH note: the response from before the INV is %s (slot %0d, then slot %0d)",
+             slot == before_slot ? "a second response to its slot" : "misrouted to another slot", before_slot, slot);
+    u_fill.push_stale(5'(slot), old_line, 1'b0);
+    wait_written(written + 2, 1000);
+    wait_slot_free(slot, 100, "response from before an INV");
+    start = u_fill.strays;
+    u_fill.push_old_response(5'(slot), tables.read_line(cd_line(sid, ssid)), 1'b0);
+    wait_strays(start + 1, 200, "response displaced by one from before an INV");
+    u_fill.held_lines.delete();
+
+    // the old CD stays cached after the acknowledge
+    fetches = u_fill.requests;
+    send(0, sid, ssid);
+    drain("response from before an INV");
+    if (u_fill.requests != fetches)
+      fail("the CD installed from before the INV was fetched again");
+    check_counters("response from before an INV");
+
+    // a second invalidation removes it
+    invalidate(2, sid, ssid);
+    unroute(sid, ssid);
+    send(1, sid, ssid);
+    drain("key fetched again after the second invalidation");
+    check_counters("key fetched again after the second invalidation");
+    clear_log();
+  endtask
+
+  // A response to a request made before a core reset, offered once its slot has issued a new request, is used as
+  // that request's response: the ST entry of a stream from before the reset is installed for a new stream. Every
+  // stream from before the reset sends its SSID 2 to queue 5, so the outcome does not depend on the slot.
+  task automatic reuse_across_core_reset();
+    logic [15:0] sid;
+    logic [15:0] old_sid;
+    longint unsigned written;
+    longint unsigned fetches;
+    int slot;
+    int outstanding_at_reset;
+
+    // before the reset every slot fetches the ST entry of a new stream of guest 5, each at offset 0 of its line
+    u_fill.hold_all = 1'b1;
+    for (int i = 0; i < MISS_ENTRIES; i++) begin
+      sid = 16'(16'h2A00 + 2 * i);
+      make_stream(sid, 5);
+      make_cd(sid, 20'd2, 6'd5);
+      send(i % 2, sid, 20'd2);
+    end
+    wait_outstanding(MISS_ENTRIES, 2000, "ST fetches before the core reset");
+    outstanding_at_reset = 0;
+    for (int i = 0; i < MISS_ENTRIES; i++) begin
+      reuse_old_busy[i] = u_fill.busy[i];
+      reuse_old_sid[i] = 16'(({u_fill.slot_line[i], 5'd0} - tables.st_base) >> 4);
+      reuse_old_data[i] = tables.read_line(u_fill.slot_line[i]);
+      outstanding_at_reset += u_fill.busy[i] ? 1 : 0;
+    end
+    core_reset(8);
+    u_fill.hold_all = 1'b0;
+    program_world();
+
+    // the first request of a new stream of guest 6 is answered with its slot's response from before the reset
+    sid = 16'h2B00;
+    make_stream(sid, 6);
+    make_cd(sid, 20'd2, 6'd6);
+    route(sid, 20'd2, 6'd5, guest_vmid[5]);
+    u_fill.hold_all = 1'b1;
+    written = u_board.writes_seen;
+    send(0, sid, 20'd2);
+    wait_request(st_address(sid), 1000);
+    slot = slot_of_line(tables.st_address(sid) >> 5);
+    if (slot < 0 || !reuse_old_busy[slot]) begin
+      fail($sformatf("the first request after the core reset took slot %0d, which had no request at the reset", slot));
+      u_fill.hold_all = 1'b0;
+      return;
+    end
+    old_sid = reuse_old_sid[slot];
+    u_fill.push_stale(5'(slot), reuse_old_data[slot], 1'b0);
+    wait_slot_free(slot, 200, "response from before the core reset");
+    u_fill.hold_all = 1'b0;
+    wait_written(written + 1, 2000);
+    $display("BENCH note: %0d ST requests outstanding at the core reset; slot %0d's, for stream %h, used for stream %h",
+             outstanding_at_reset, slot, old_sid, sid);
+
+    // the stream keeps the ST entry from before the reset
+    fetches = u_fill.requests;
+    send(1, sid, 20'd2);
+    drain("response from before the core reset");
+    if (u_fill.requests != fetches)
+      fail("the ST entry installed from before the core reset was fetched again");
+    check_counters("response from before the core reset");
+
+    // an invalidation by stream removes it
+    invalidate(1, sid, 20'd0);
+    unroute(sid, 20'd2);
+    send(0, sid, 20'd2);
+    drain("stream fetched again after its invalidation");
+    check_counters("stream fetched again after its invalidation");
+    clear_log();
+  endtask
--- a/tb/gqr_tb_secure.svh
+++ b/tb/gqr_tb_secure.svh
@@ -0,0 +1,193 @@
+  // CTRL.SECURE and the protection bits of the write address channel
+  logic [15:0] secure_sid [$];
+  logic [19:0] secure_ssid [$];
+
+  task automatic test_secure();
+    bring_up();
+    secure_steps();
+  endtask
+
+  // two keys of a stream of each guest, each on a line of its own
+  function automatic void make_secure_keys();
+    if (secure_sid.size() > 0)
+      return;
+    for (int g = 0; g < GUESTS; g++) begin
+      logic [15:0] sid;
+      sid = 16'(16'h3100 + 16 * g);
+      make_stream(sid, g);
+      for (int k = 0; k < 2; k++) begin
+        make_cd(sid, 20'(2 + 2 * k), queue_of_guest(g));
+        secure_sid.push_back(sid);
+        secure_ssid.push_back(20'(2 + 2 * k));
+      end
+    end
+  endfunction
+
+  function automatic void send_secure_keys(int count);
+    for (int i = 0; i < count; i++)
+      send(i % 2, secure_sid[i % secure_sid.size()], secure_ssid[i % secure_sid.size()]);
+  endfunction
+
+  function automatic longint unsigned writes_at_secure(bit value);
+    return value ? u_axi.aw_secure : u_axi.aw_non_secure;
+  endfunction
+
+  function automatic void check_awprot(string what);
+    if (axi_awprot !== {1'b0, !secure, 1'b0})
+      fail($sformatf("%s: axi_awprot %b with CTRL.SECURE %0d", what, axi_awprot, secure));
+  endfunction
+
+  // every write of the traffic carries the protection that SECURE gives
+  task automatic secure_traffic(int count, string what);
+    longint unsigned first;
+    longint unsigned written;
+    first = writes_at_secure(secure);
+    written = u_board.writes_seen;
+    send_secure_keys(count);
+    drain(what);
+    if (u_board.writes_seen == written)
+      fail($sformatf("%s: no write", what));
+    else if (writes_at_secure(secure) - first != u_board.writes_seen - written)
+      fail($sformatf("%s: %0d of %0d writes with axi_awprot %b", what, writes_at_secure(secure) - first,
+                     u_board.writes_seen - written, {1'b0, !secure, 1'b0}));
+    check_counters(what);
+  endtask
+
+  // a write of CTRL = {SECURE, ENABLE}; ENABLE is taken whether or not the write is refused
+  task automatic ctrl_write(logic [1:0] value, bit refused, string what);
+    logic [31:0] data;
+    bit err;
+    secure_changing = !refused && value[1] != secure;
+    reg_access(1'b1, REG_CTRL, {30'd0, value}, data, err);
+    secure_changing = 1'b0;
+    if (err != refused)
+      fail($sformatf("%s: CTRL write of %b answered %s reg_err", what, value, err ? "with" : "without"));
+    enabled = value[0];
+    if (!refused)
+      secure = value[1];
+    reg_check(REG_CTRL, what);
+    check_awprot(what);
+  endtask
+
+  task automatic wait_idle(string what);
+    logic [31:0] status;
+    status = '0;
+    for (int i = 0; i < 200 && status[0] !== 1'b1; i++)
+      read_register(REG_STATUS, status);
+    if (status[0] !== 1'b1)
+      fail($sformatf("%s: STATUS.IDLE never rose", what));
+  endtask
+
+  task automatic wait_awvalid_held(int limit, string what);
+    int waited;
+    waited = 0;
+    while (axi_awvalid !== 1'b1 && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (axi_awvalid !== 1'b1)
+      fail($sformatf("%s: no write address offered", what));
+  endtask
+
+  task automatic secure_steps();
+    logic [31:0] data;
+    bit err;
+    longint unsigned written;
+    longint unsigned addresses;
+
+    // reset values
+    axi_defaults();
+    core_reset(8);
+    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    reg_check(REG_CTRL, "CTRL after a core reset");
+    check_awprot("after a core reset");
+    set_fill(10, 0);
+    program_world();
+    make_secure_keys();
+    secure_traffic(64, "SECURE 0 after a core reset");
+
+    // while enabled a new SECURE is refused and ENABLE is still written
+    ctrl_write(2'b11, 1'b1, "SECURE set while enabled");
+    ctrl_write(2'b01, 1'b0, "SECURE kept while enabled");
+    written = u_board.writes_seen;
+    send_secure_keys(96);
+    wait_written(written + 4, 400);
+    ctrl_write(2'b11, 1'b1, "SECURE set while enabled in mid-traffic");
+    drain("traffic across a refused SECURE");
+    ctrl_write(2'b10, 1'b1, "ENABLE cleared and SECURE set in one write");
+    wait_idle("after the block was disabled");
+    ctrl_write(2'b10, 1'b0, "SECURE set while disabled and idle");
+    ctrl_write(2'b11, 1'b0, "ENABLE set with SECURE kept");
+    u_axi.aw_ready_percent = 40;
+    secure_traffic(64, "SECURE 1 with write address back-pressure");
+    axi_defaults();
+    ctrl_write(2'b01, 1'b1, "SECURE cleared while enabled");
+
+    // ENABLE just cleared, a write address waiting on axi_awready and STATUS.IDLE still 0
+    u_axi.aw_ready_percent = 0;
+    addresses = u_axi.aw_count;
+    send_secure_keys(8);
+    wait_awvalid_held(200, "SECURE change with writes in flight");
+    cycles(20);
+    ctrl_write(2'b10, 1'b0, "ENABLE cleared with writes in flight");
+    reg_expect(REG_STATUS, 32'd0, 32'd1, "STATUS.IDLE with writes in flight");
+    ctrl_write(2'b00, 1'b1, "SECURE cleared with writes in flight");
+    if (axi_awvalid !== 1'b1 || u_axi.aw_count != addresses)
+      fail("the write address no longer waits after the refused SECURE change");
+    reg_expect(REG_STATUS, 32'd0, 32'd1, "STATUS.IDLE after the refused SECURE change");
+    u_axi.aw_ready_percent = 100;
+    drain("writes held across a refused SECURE change");
+    check_counters("writes held across a refused SECURE change");
+
+    // from ENABLE 0 and idle one write takes SECURE 0 and ENABLE 1
+    ctrl_write(2'b01, 1'b0, "ENABLE set and SECURE cleared in one write");
+    secure_traffic(48, "SECURE 0 again");
+
+    // refused during a memory test
+    set_enable(1'b0);
+    drain("before the memory test");
+    ctrl_write(2'b10, 1'b0, "SECURE set before the memory test");
+    mbist_window = 1'b1;
+    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
+    if (err)
+      fail("MBIST refused with the block idle and disabled");
+    u_board.reset_queues();
+    reg_expect(REG_STATUS, 32'd2, 32'd2, "STATUS.MBIST_BUSY before the SECURE change");
+    ctrl_write(2'b00, 1'b1, "SECURE cleared during a memory test");
+    ctrl_write(2'b10, 1'b0, "SECURE kept during a memory test");
+    reg_expect(REG_STATUS, 32'd2, 32'd2, "STATUS.MBIST_BUSY after the SECURE change");
+
+    // a core reset ends the test and clears SECURE
+    core_reset(8);
+    mbist_window = 1'b0;
+    reg_check(REG_CTRL, "CTRL after a core reset during a memory test");
+    reg_expect(REG_MBIST, 32'd0, 32'hF000_FFFF, "MBIST after a core reset during the test");
+    check_awprot("after a core reset during a memory test");
+
+    // both bits in one write, then a core reset in mid-traffic with SECURE 1
+    program_st_base(48'h0012_3450_0000);
+    program_queues();
+    ctrl_write(2'b11, 1'b0, "ENABLE and SECURE set in one write");
+    secure_traffic(48, "SECURE 1 after a core reset");
+    u_axi.aw_ready_percent = 50;
+    written = u_board.writes_seen;
+    send_secure_keys(160);
+    wait_written(written + 16, 1000);
+    wait_awvalid_held(200, "core reset with SECURE 1");
+    core_reset(8);
+    axi_defaults();
+    reg_check(REG_CTRL, "CTRL after a core reset in mid-traffic with SECURE 1");
+    check_awprot("after a core reset in mid-traffic with SECURE 1");
+    program_world();
+    secure_traffic(48, "SECURE 0 after a core reset in mid-traffic");
+
+    // a register-side reset leaves SECURE as it is
+    set_enable(1'b0);
+    drain("before the register-side reset");
+    ctrl_write(2'b10, 1'b0, "SECURE set before a register-side reset");
+    reg_reset(4);
+    reg_check(REG_CTRL, "CTRL after a register-side reset");
+    check_awprot("after a register-side reset");
+    set_enable(1'b1);
+    secure_traffic(32, "SECURE 1 after a register-side reset");
+  endtask
--- a/tb/gqr_tb_stray.svh
+++ b/tb/gqr_tb_stray.svh
@@ -98,16 +98,91 @@
                      count - u_fill.judged_done, limit));
   endtask
 
-  // real responses offered while their request waits behind a used response, in its handshake cycle and in the
-  // cycle after it
+  // real responses offered in their request's handshake cycle and in the cycle after it
   task automatic judged_responses(string what);
     longint unsigned start;
     start = u_fill.judged_done;
-    u_fill.push_stray(RESPONSE_EARLY, 5'd0);
     u_fill.push_stray(RESPONSE_SAME_CYCLE, 5'd0);
-    u_fill.push_stray(RESPONSE_EARLY, 5'd0);
     u_fill.push_stray(RESPONSE_NEXT_CYCLE, 5'd0);
-    wait_judged(start + 4, 2000, what);
+    wait_judged(start + 2, 2000, what);
+  endtask
+
+  // A response for the slot of a request that waits on fill_req_ready, offered while fill_rsp_ready is low and taken
+  // after that request. The write address channel is held until ingress stops, so that the pipeline stalls: of two
+  // CD responses then taken, the second waits in the response register behind the first one's install, and
+  // fill_rsp_ready stays low until the request has been let go, in every attempt. A stage-2 fill needs no pipeline
+  // operation, so a CD of each page is fetched first to bring its stage-2 entry back into the cache.
+  int early_attempts = 0;
+
+  task automatic early_response(string what);
+    logic [19:0] ssid;
+    logic [42:0] waiting_line;
+    longint unsigned start;
+    int used;
+    int closed;
+    int waited;
+    early_attempts++;
+    used = u_fill.early_used;
+    start = u_fill.judged_done;
+    drain(what);
+
+    // two CD fetches of guests 1 and 3 with their responses held, and a request of guest 2 held back
+    for (int g = 1; g <= 3; g += 2) begin
+      ssid = stray_cold_key(g, 1'b0);
+      send(g % 2, stray_stream[g], ssid);
+    end
+    drain(what);
+    u_fill.hold_all = 1'b1;
+    for (int g = 1; g <= 3; g += 2) begin
+      ssid = stray_cold_key(g, 1'b0);
+      send(g % 2, stray_stream[g], ssid);
+    end
+    wait_outstanding(2, 1000, what);
+    u_fill.req_ready_percent = 0;
+    ssid = stray_cold_key(2, 1'b0);
+    send(0, stray_stream[2], ssid);
+    waited = 0;
+    while (fill_req_valid !== 1'b1 && waited < 300) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (fill_req_valid !== 1'b1)
+      fail($sformatf("%s: no request to hold back", what));
+    waiting_line = fill_req_addr;
+
+    // hits of other guests until ingress has stayed closed for 20 cycles
+    u_axi.aw_ready_percent = 0;
+    for (int i = 0; i < 40; i++)
+      send(i % 2, stray_hit_sid[i % stray_hit_sid.size()], stray_hit_ssid[i % stray_hit_sid.size()]);
+    closed = 0;
+    waited = 0;
+    while (closed < 20 && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+      if (cmd_ready === 1'b0 && prq_ready === 1'b0 && u_cmd.backlog() > 0 && u_prq.backlog() > 0)
+        closed++;
+      else
+        closed = 0;
+    end
+    if (closed < 20)
+      fail($sformatf("%s: ingress did not stop behind the held write addresses", what));
+
+    // the two held responses are taken, the early one follows them and its request is let go
+    u_fill.push_stray(RESPONSE_EARLY, 5'd0);
+    u_fill.hold_all = 1'b0;
+    waited = 0;
+    while (!u_fill.busy_line(waiting_line) && waited < 300) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!u_fill.busy_line(waiting_line))
+      fail($sformatf("%s: the request held back was not taken", what));
+    u_axi.aw_ready_percent = 100;
+    wait_judged(start + 1, 2000, what);
+    u_fill.req_ready_percent = 100;
+    if (u_fill.early_used == used)
+      fail($sformatf("%s: the response offered before its request was taken before it (attempt %0d)", what,
+                     early_attempts));
   endtask
 
   // a response for the slot of a request that fill_req_ready holds back, which is not outstanding yet
@@ -434,6 +509,8 @@
       u_fill.push_stray(STRAY_IDLE, 5'd0);
       u_fill.push_stray(STRAY_REPEAT, 5'd0);
       wait_strays(start + 6, 2000, $sformatf("round %0d", round));
+      early_response($sformatf("round %0d", round));
+      early_response($sformatf("round %0d", round));
     end
     drain("unexpected responses in mid-traffic");
     stray_watch = 1'b0;
@@ -450,7 +527,11 @@
     check_counters("keys sent again after unexpected responses");
     clear_log();
 
-    // strays back to back while both ports hit: the port takes one every second cycle and the hits go on
+    // strays back to back while both ports hit: the port takes one every second cycle and the hits go on; the hit
+    // keys go once more alone first, since the keys sent with them can evict one of their descriptors
+    for (int k = 0; k < stray_hit_sid.size(); k++)
+      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
+    drain("hit keys before back-to-back strays");
     for (int i = 0; i < 160; i++)
       send(i % 2, stray_hit_sid[i % stray_hit_sid.size()], stray_hit_ssid[i % stray_hit_sid.size()]);
     cycles(20);
@@ -571,17 +652,23 @@
       u_fill.push_stray(STRAY_ID, ids[23 - round]);
       u_fill.push_stray(STRAY_REPEAT, 5'd0);
       wait_strays(start + 4, 2000, $sformatf("round %0d", round));
+      early_response($sformatf("round %0d", round));
+      early_response($sformatf("round %0d", round));
     end
     drain("unexpected responses after the core reset");
     check_counters("unexpected responses after the core reset");
     clear_log();
     check_counters("unexpected responses end");
+    reuse_responses();
 
     // each response offered around its request's handshake, as it was taken
     $display("BENCH note: early responses %0d used %0d discarded, same-cycle %0d discarded %0d taken later, %s",
              u_fill.early_used, u_fill.early_discarded, u_fill.same_discarded, u_fill.same_late,
              $sformatf("next-cycle %0d used %0d taken later", u_fill.next_used, u_fill.next_late));
-    if (u_fill.early_used < 3 || u_fill.same_discarded < 3 || u_fill.next_used < 3)
+    if (u_fill.early_used != early_attempts || u_fill.early_discarded > 0)
+      fail($sformatf("%0d of %0d responses offered before their request were taken after it", u_fill.early_used,
+                     early_attempts));
+    if (u_fill.same_discarded < 3 || u_fill.next_used < 3)
       fail("fewer than 3 responses of a kind were taken around their request's handshake as intended");
 
     stray_after_memory_test();
--- a/tb/gqr_tb_tasks.svh
+++ b/tb/gqr_tb_tasks.svh
@@ -30,7 +30,10 @@
       endcase
     end else begin
       case (address)
-        REG_CTRL: enabled = data[0];
+        REG_CTRL: begin
+          enabled = data[0];
+          secure = data[1];
+        end
         REG_ST_BASE_LO: tables.st_base[31:4] = data[31:4];
         REG_ST_BASE_HI: tables.st_base[47:32] = data[15:0];
         REG_INV: inv_value = data & 32'hFFFF_0003;
@@ -62,7 +65,7 @@
     end
     case (address)
       REG_ID: value = ID_VALUE;
-      REG_CTRL: value = {31'd0, enabled};
+      REG_CTRL: value = {30'd0, secure, enabled};
       REG_STATUS: begin
         value = 32'd1;
         mask = 32'hFFFF_FFFD;
@@ -120,7 +123,13 @@
   task automatic run_register_job();
     logic [31:0] value;
     logic [31:0] mask;
+    bit changing;
+    changing = job_kind == JOB_WRITE && job_address == REG_CTRL && job_wdata[1] != secure;
+    if (changing)
+      secure_changing = 1'b1;
     u_reg.access(job_write, job_address, job_wdata, job_rdata, job_err);
+    if (changing)
+      secure_changing = 1'b0;
     if (u_reg.aborted)
       return;
     case (job_kind)
@@ -301,6 +310,7 @@
     rst_n = 1'b0;
     tables.st_base = '0;
     enabled = 1'b0;
+    secure = 1'b0;
     inv_value = '0;
     inv_ssid_value = '0;
     mbist_value = '0;
@@ -370,8 +380,9 @@
       program_queue(q, queue_base(q), 4'd15, guest_vmid[guest_of_queue(q)], 1'b1);
   endtask
 
+  // SECURE is written with its own value, which every write of CTRL may do
   task automatic set_enable(bit value);
-    write_register(REG_CTRL, {31'd0, value});
+    write_register(REG_CTRL, {30'd0, secure, value});
   endtask
 
   // the standard set-up: tables, every queue and ingress open
--- a/tb/gqr_tb_world.svh
+++ b/tb/gqr_tb_world.svh
@@ -85,11 +85,20 @@
     return 6'(g + GUESTS * draw(QUEUES / GUESTS / 4));
   endfunction
 
+  // outcomes that a response used for another request gives, by the message's {SSID, SID}
+  outcome_t stale_route [logic [35:0]];
+
   function automatic void predict(int port, logic [127:0] data);
     int cause;
     logic [5:0] queue;
     logic [15:0] vmid;
-    tables.predict(data, cause, queue, vmid);
+    if (stale_route.exists(data[35:0])) begin
+      cause = int'(stale_route[data[35:0]].cause);
+      queue = stale_route[data[35:0]].queue;
+      vmid = stale_route[data[35:0]].vmid;
+    end else begin
+      tables.predict(data, cause, queue, vmid);
+    end
     u_board.expect_message(port, data, cycle, cause, queue, vmid);
   endfunction
 
