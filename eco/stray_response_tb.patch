--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
     "plusargs": [
       "+test=workload",
       "+test=miss",
-      "+test=errors",
+      "+test=errors +stray",
       "+test=resets",
       "+test=spacing",
       "+test=backpressure",
--- a/tb/gqr_tb.sv
+++ b/tb/gqr_tb.sv
@@ -267,6 +267,7 @@
   bit enabled = 1'b0;
   bit mbist_window = 1'b0;
   bit run_ready = 1'b0;
+  bit stray_after = 1'b0;
 
   // acceptance record
   longint unsigned accepted [2];
@@ -317,6 +318,7 @@
   `include "gqr_tb_findings.svh"
   `include "gqr_tb_cases.svh"
   `include "gqr_tb_case_runner.svh"
+  `include "gqr_tb_stray.svh"
 
   // cycle counts
   always @(posedge clk)
@@ -340,6 +342,16 @@
     end
   end
 
+  // an unexpected fill response is an error of its own, logged with its id
+  function automatic bit stray_taken_now();
+    return fill_rsp_valid === 1'b1 && fill_rsp_ready === 1'b1 && u_fill.fill_rsp_stray;
+  endfunction
+
+  always @(posedge clk) begin
+    if (core_judge && rst_n && stray_taken_now())
+      u_board.add_event(CAUSE_STRAY, {1'b0, fill_rsp_id}, 16'd0, 20'd0);
+  end
+
   always @(posedge clk) begin
     if (capture && write_seen && rst_n) begin
       captured_queue.push_back(write_id);
@@ -423,6 +435,7 @@
       test_name = text;
     if ($value$plusargs("seed=%d", value))
       seed = value;
+    stray_after = $test$plusargs("stray");
     random_state = next_random(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
     u_cmd.random_state = next_random(seed ^ 64'h1111);
     u_prq.random_state = next_random(seed ^ 64'h2222);
@@ -432,7 +445,7 @@
     accepted[1] = 0;
     $display("BENCH run %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
     if (!(test_name inside {"workload", "miss", "errors", "resets", "spacing", "backpressure", "registers", "mbist",
-                            "shift", "review", "cases", "random"})) begin
+                            "shift", "review", "cases", "random", "stray"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -536,7 +549,25 @@
     end
   end
 
+  initial begin
+    wait (run_ready);
+    if (test_name == "stray") begin
+      test_stray();
+      finish_run();
+    end
+  end
+
   task automatic finish_run();
+    // +stray follows the selected test with the unexpected fill responses
+    if (stray_after && total_errors() == 0) begin
+      stray_after = 1'b0;
+      if (!rst_n || test_mode || core_initializing) begin
+        fail("+stray: the block is not in functional mode when the test ends");
+      end else begin
+        program_world();
+        stray_responses();
+      end
+    end
     // every queue that the run wrote keeps its drop count and overflow flag as the scoreboard has them
     if (total_errors() == 0 && rst_n && !test_mode && !core_initializing)
       for (int q = 0; q < queue_count; q++)
--- a/tb/gqr_tb_fill.sv
+++ b/tb/gqr_tb_fill.sv
@@ -53,13 +53,55 @@
   logic [47:5] last_req_addr = '0;
   logic [4:0] last_req_id = '0;
 
-  // inputs of the block change on the falling edge, half a cycle from the edge that samples them
+  // unexpected responses, offered between the normal ones: a given id, a slot with no request outstanding, the
+  // response just taken once more, the slot of a request that still waits for fill_req_ready, the last response of
+  // that slot once more, or a given id with given data
+  int stray_kind [$];
+  logic [4:0] stray_id [$];
+  logic [255:0] stray_data [$];
+  bit stray_error [$];
+  logic [255:0] stray_line = '0;
+  longint unsigned strays = 0;
+  logic rsp_stray_q = 1'b0;
+  logic fill_rsp_stray = 1'b0;
+  bit stray_last = 1'b0;
+  bit stray_taken_1 = 1'b0;
+  bit stray_taken_2 = 1'b0;
+  bit taken_1 = 1'b0;
+  bit hold_requests = 1'b0;
+  logic [4:0] repeat_id = '0;
+  logic [255:0] repeat_data = '0;
+  logic repeat_err = 1'b0;
+  bit answered [MISS_ENTRIES];
+  logic [255:0] answer_data [MISS_ENTRIES];
+  bit answer_err [MISS_ENTRIES];
+
+  // real responses offered before, in or after their request's handshake cycle
+  logic rsp_judged_q = 1'b0;
+  int judged_kind = 0;
+  longint unsigned judged_request = 0;
+  bit early_offered = 1'b0;
+  bit early_armed = 1'b0;
+  bit next_released = 1'b0;
+  logic [4:0] next_id = '0;
+  bit release_requests = 1'b0;
+  longint unsigned judged_done = 0;
+  int early_used = 0;
+  int early_discarded = 0;
+  int same_discarded = 0;
+  int same_late = 0;
+  int next_used = 0;
+  int next_late = 0;
+
+  // Inputs of the block change on the falling edge, half a cycle from the edge that samples them. The request of an
+  // early response is let go only in a cycle with fill_rsp_ready low, so the response cannot be taken with it.
   always @(negedge clk) begin
-    fill_req_ready <= req_ready_q;
+    fill_req_ready <= req_ready_q || (early_armed && fill_rsp_ready === 1'b0);
     fill_rsp_valid <= rsp_valid_q;
     fill_rsp_id <= rsp_id_q;
     fill_rsp_data <= rsp_data_q;
     fill_rsp_err <= rsp_err_q;
+    fill_rsp_stray <= rsp_valid_q && (rsp_stray_q || (rsp_judged_q && (rsp_id_q >= MISS_ENTRIES || !busy[rsp_id_q])));
   end
 
   function automatic int draw(int range);
@@ -99,6 +141,189 @@
     return 64'd0;
   endfunction
 
+  function automatic void push_stray(int kind, logic [4:0] id);
+    stray_kind.push_back(kind);
+    stray_id.push_back(id);
+    stray_data.push_back('0);
+    stray_error.push_back(1'b0);
+  endfunction
+
+  function automatic void push_old_response(logic [4:0] id, logic [255:0] data, bit error);
+    stray_kind.push_back(STRAY_OLD);
+    stray_id.push_back(id);
+    stray_data.push_back(data);
+    stray_error.push_back(error);
+  endfunction
+
+  function automatic void pop_stray();
+    void'(stray_kind.pop_front());
+    void'(stray_id.pop_front());
+    void'(stray_data.pop_front());
+    void'(stray_error.pop_front());
+  endfunction
+
+  // a request offered and not taken in this cycle, whose slot has no request outstanding
+  function automatic bit request_waiting();
+    return fill_req_valid === 1'b1 && fill_req_ready !== 1'b1 && fill_req_id < MISS_ENTRIES && !busy[fill_req_id];
+  endfunction
+
+  function automatic bit judged_head();
+    return stray_kind.size() > 0 && stray_kind[0] >= RESPONSE_EARLY;
+  endfunction
+
+  function automatic void offer_real(logic [4:0] id, logic [42:0] line, int kind);
+    rsp_valid_q <= 1'b1;
+    rsp_judged_q <= 1'b1;
+    rsp_id_q <= id;
+    rsp_slot <= id;
+    rsp_data_q <= tables.read_line(line);
+    rsp_err_q <= tables.line_has_error(line);
+    judged_kind = kind;
+  endfunction
+
+  // 0: nothing offered, a normal response may go; 1: offered; 2: the port stays empty for a cycle
+  function automatic int offer_judged(bit took_normal);
+    case (stray_kind[0])
+      RESPONSE_EARLY: begin
+        if (!took_normal || !request_waiting())
+          return 0;
+        offer_real(fill_req_id, fill_req_addr, RESPONSE_EARLY);
+        early_offered = 1'b1;
+      end
+      RESPONSE_SAME_CYCLE: begin
+        if (fill_req_valid !== 1'b1 || fill_req_ready === 1'b1)
+          return 0;
+        if (rsp_valid_q || fill_rsp_ready !== 1'b1 || !request_waiting())
+          return 2;
+        offer_real(fill_req_id, fill_req_addr, RESPONSE_SAME_CYCLE);
+        judged_request = cycle + 1;
+        release_requests = 1'b1;
+      end
+      default: begin
+        if (!next_released) begin
+          if (fill_req_valid !== 1'b1 || fill_req_ready === 1'b1)
+            return 0;
+          if (rsp_valid_q || fill_rsp_ready !== 1'b1 || !request_waiting())
+            return 2;
+          next_released = 1'b1;
+          next_id = fill_req_id;
+          release_requests = 1'b1;
+          return 2;
+        end
+        next_released = 1'b0;
+        if (fill_req_valid !== 1'b1 || fill_req_ready !== 1'b1 || fill_req_id != next_id) begin
+          fail("the request released for a response in the cycle after its handshake was not taken");
+          pop_stray();
+          return 0;
+        end
+        offer_real(next_id, fill_req_addr, RESPONSE_NEXT_CYCLE);
+        judged_request = cycle;
+      end
+    endcase
+    pop_stray();
+    return 1;
+  endfunction
+
+  function automatic void judged_taken(bit unexpected);
+    judged_done++;
+    case (judged_kind)
+      RESPONSE_EARLY: begin
+        if (unexpected)
+          early_discarded++;
+        else
+          early_used++;
+      end
+      RESPONSE_SAME_CYCLE: begin
+        if (unexpected && cycle == judged_request)
+          same_discarded++;
+        else if (unexpected)
+          fail("a response offered in its request's handshake cycle was taken before it");
+        else
+          same_late++;
+      end
+      default: begin
+        if (unexpected)
+          fail("a response offered after its request's handshake was judged unexpected by the bench");
+        else if (cycle == judged_request + 1)
+          next_used++;
+        else
+          next_late++;
+      end
+    endcase
+  endfunction
+
+  function automatic bit response_due();
+    for (int i = 0; i < slot_count; i++)
+      if (busy[i] && slot_due[i] <= cycle && !(hold_line_active && slot_line[i] == hold_line)
+          && !held_lines.exists(slot_line[i]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit idle_slot();
+    for (int i = 0; i < slot_count; i++)
+      if (!busy[i])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // A stray goes when its kind can be served and no normal response is due behind another stray. One that names a
+  // slot below MISS_ENTRIES holds fill_req_ready low until it is taken, so that its slot gets no request meanwhile.
+  function automatic bit offer_stray(bit took_normal);
+    int kind;
+    logic [4:0] id;
+    logic [255:0] data;
+    bit error;
+    if (stray_kind.size() == 0 || (stray_last && response_due()))
+      return 1'b0;
+    kind = stray_kind[0];
+    id = stray_id[0];
+    data = kind == STRAY_REPEAT ? repeat_data : stray_line;
+    error = kind == STRAY_REPEAT ? repeat_err : 1'(strays % 3 == 1);
+    case (kind)
+      STRAY_IDLE: begin
+        if (!idle_slot())
+          return 1'b0;
+        do id = 5'(draw(slot_count)); while (busy[id]);
+      end
+      STRAY_WAITING: begin
+        if (fill_req_valid !== 1'b1 || fill_req_id >= MISS_ENTRIES || busy[fill_req_id])
+          return 1'b0;
+        id = fill_req_id;
+      end
+      STRAY_REPEAT: begin
+        if (!took_normal || busy[repeat_id])
+          return 1'b0;
+        id = repeat_id;
+      end
+      STRAY_AGAIN: begin
+        if (!request_waiting() || !answered[fill_req_id])
+          return 1'b0;
+        id = fill_req_id;
+        data = answer_data[id];
+        error = answer_err[id];
+      end
+      STRAY_OLD: begin
+        if (id < MISS_ENTRIES && busy[id])
+          return 1'b0;
+        data = stray_data[0];
+        error = stray_error[0];
+      end
+      default: begin
+        if (id < MISS_ENTRIES && busy[id])
+          return 1'b0;
+      end
+    endcase
+    pop_stray();
+    rsp_valid_q <= 1'b1;
+    rsp_stray_q <= 1'b1;
+    rsp_id_q <= id;
+    rsp_data_q <= data;
+    rsp_err_q <= error;
+    hold_requests = id < MISS_ENTRIES;
+    return 1'b1;
+  endfunction
+
   function automatic void pick_response();
     int choice;
     int eligible;
@@ -135,6 +360,23 @@
       rsp_valid_q <= 1'b0;
       rsp_err_q <= 1'b0;
       last_req_valid <= 1'b0;
+      stray_kind.delete();
+      stray_id.delete();
+      stray_data.delete();
+      stray_error.delete();
+      for (int i = 0; i < slot_count; i++)
+        answered[i] = 1'b0;
+      rsp_stray_q <= 1'b0;
+      rsp_judged_q <= 1'b0;
+      early_offered = 1'b0;
+      early_armed = 1'b0;
+      next_released = 1'b0;
+      release_requests = 1'b0;
+      stray_last <= 1'b0;
+      stray_taken_1 <= 1'b0;
+      stray_taken_2 <= 1'b0;
+      taken_1 <= 1'b0;
+      hold_requests = 1'b0;
     end else begin
       bit taken;
 
@@ -143,7 +385,7 @@
         fail("fill_req_valid fell before the request was taken");
       if (judge && last_req_valid && (fill_req_addr !== last_req_addr || fill_req_id !== last_req_id))
         fail("fill request changed before it was taken");
-      if (judge && fill_req_valid === 1'b1 && req_ready_q) begin
+      if (judge && fill_req_valid === 1'b1 && fill_req_ready === 1'b1) begin
         if (fill_req_id >= MISS_ENTRIES)
           fail($sformatf("fill_req_id %0d beyond the fetch slots", fill_req_id));
         else if (busy[fill_req_id])
@@ -164,25 +406,70 @@
       end
       if (judge && fill_req_valid !== 1'b0 && fill_req_valid !== 1'b1)
         fail("fill_req_valid unknown");
-      last_req_valid <= judge && fill_req_valid === 1'b1 && !req_ready_q;
+      last_req_valid <= judge && fill_req_valid === 1'b1 && fill_req_ready !== 1'b1;
       last_req_addr <= fill_req_addr;
       last_req_id <= fill_req_id;
       req_ready_q <= req_ready_percent >= 100 || draw(100) < req_ready_percent;
 
       // response channel
       taken = rsp_valid_q && fill_rsp_ready === 1'b1;
-      if (taken) begin
+      // an unexpected response holds the port for the one cycle after it is taken
+      if (judge && stray_taken_1 && fill_rsp_ready !== 1'b0)
+        fail("fill_rsp_ready high in the cycle after an unexpected response was taken");
+      if (judge && taken_1 && fill_rsp_ready !== 1'b0)
+        fail("fill_rsp_ready high in the cycle after a response was taken");
+      if (judge && stray_taken_2 && fill_rsp_ready !== 1'b1)
+        fail("fill_rsp_ready not high again two cycles after an unexpected response was taken");
+      stray_taken_1 <= taken && fill_rsp_stray;
+      stray_taken_2 <= stray_taken_1;
+      taken_1 <= taken;
+      if (taken && fill_rsp_stray) begin
+        strays <= strays + 1;
+        hold_requests = 1'b0;
+      end else if (taken) begin
         taken_at[slot_line[rsp_slot]] = cycle;
         busy[rsp_slot] = 1'b0;
         outstanding--;
         responses <= responses + 1;
+        repeat_id = rsp_id_q;
+        repeat_data = rsp_data_q;
+        repeat_err = rsp_err_q;
+        answered[rsp_slot] = 1'b1;
+        answer_data[rsp_slot] = rsp_data_q;
+        answer_err[rsp_slot] = rsp_err_q;
       end
+      if (taken && rsp_judged_q)
+        judged_taken(fill_rsp_stray);
+
+      // the request of an early response may go in the second cycle of the offer only
+      if (early_armed || (taken && rsp_judged_q))
+        early_offered = 1'b0;
+      early_armed = early_offered;
+
       if (!rsp_valid_q || taken) begin
-        if (rsp_gap_percent > 0 && draw(100) < rsp_gap_percent)
+        int judged;
+        rsp_stray_q <= 1'b0;
+        rsp_judged_q <= 1'b0;
+        stray_last <= 1'b0;
+        judged = judged_head() ? offer_judged(taken && !fill_rsp_stray) : 0;
+        if (judged == 2)
+          rsp_valid_q <= 1'b0;
+        else if (judged == 1)
+          ;
+        else if (!judged_head() && offer_stray(taken && !fill_rsp_stray))
+          stray_last <= 1'b1;
+        else if (rsp_gap_percent > 0 && draw(100) < rsp_gap_percent)
           rsp_valid_q <= 1'b0;
         else
           pick_response();
       end
+      // An early response follows a used one, so requests go while none is outstanding.
+      if (hold_requests || early_offered || (stray_kind.size() > 0 && stray_kind[0] == STRAY_AGAIN)
+          || (judged_head() && !(stray_kind[0] == RESPONSE_EARLY && outstanding == 0)))
+        req_ready_q <= 1'b0;
+      if (release_requests)
+        req_ready_q <= 1'b1;
+      release_requests = 1'b0;
       outstanding_sum <= outstanding_sum + 64'(outstanding);
     end
   end
--- a/tb/gqr_tb_pkg.sv
+++ b/tb/gqr_tb_pkg.sv
@@ -41,6 +41,20 @@
   localparam int CAUSE_VMID = 5;
   localparam int CAUSE_DISABLED = 6;
   localparam int CAUSE_WRITE_ERROR = 7;
+  localparam int CAUSE_STRAY = 8;
+
+  // unexpected fill responses that the bench's responder can offer
+  localparam int STRAY_ID = 0;
+  localparam int STRAY_IDLE = 1;
+  localparam int STRAY_REPEAT = 2;
+  localparam int STRAY_WAITING = 3;
+  localparam int STRAY_AGAIN = 4;
+  localparam int STRAY_OLD = 5;
+
+  // real responses offered around their request's handshake, judged when they are taken
+  localparam int RESPONSE_EARLY = 6;
+  localparam int RESPONSE_SAME_CYCLE = 7;
+  localparam int RESPONSE_NEXT_CYCLE = 8;
 
   // the outcome of one message as the specification gives it
   typedef struct packed {
--- a/tb/gqr_tb_stray.svh
+++ b/tb/gqr_tb_stray.svh
@@ -0,0 +1,588 @@
+  // unexpected fill responses in mid-traffic, with the error log and count, and a core reset right after one
+  logic [15:0] stray_hit_sid [$];
+  logic [19:0] stray_hit_ssid [$];
+  logic [15:0] stray_miss_sid [$];
+  logic [19:0] stray_miss_ssid [$];
+  logic [15:0] stray_stream [GUESTS];
+  int stray_serial = 0;
+
+  // hits written while fetches were outstanding, the spacing of back-to-back strays, and the cycles in which the
+  // last stray and the last write response error were taken
+  bit stray_watch = 1'b0;
+  int hits_under_miss = 0;
+  bit burst_watch = 1'b0;
+  int burst_taken = 0;
+  int burst_slow = 0;
+  longint unsigned burst_last = 0;
+  longint unsigned stray_cycle = 0;
+  longint unsigned write_error_cycle = 0;
+
+  // the cycle in which reg_req rose, and the rises and falls of axi_bready and fill_rsp_ready around a memory test
+  longint unsigned reg_req_cycle = 0;
+  bit reg_req_last = 1'b0;
+  bit port_watch = 1'b0;
+  longint unsigned bready_fell = 0;
+  longint unsigned bready_rose = 0;
+  longint unsigned rsp_ready_rose = 0;
+  bit bready_last = 1'b0;
+  bit rsp_ready_last = 1'b0;
+
+  // fetch slots with a request outstanding at the core reset, and the lines they asked for
+  logic [4:0] old_id [$];
+  logic [42:0] old_line [$];
+  int old_requests [$];
+
+  always @(posedge clk) begin
+    if (stray_watch && rst_n && write_seen && u_fill.outstanding > 0)
+      hits_under_miss++;
+    if (burst_watch && stray_taken_now()) begin
+      if (burst_taken > 0 && cycle - burst_last != 2)
+        burst_slow++;
+      burst_last = cycle;
+      burst_taken++;
+    end
+    if (stray_taken_now())
+      stray_cycle = cycle;
+    if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bresp !== 2'b00)
+      write_error_cycle = cycle;
+    if (reg_req === 1'b1 && !reg_req_last)
+      reg_req_cycle = cycle;
+    reg_req_last = reg_req === 1'b1;
+    if (port_watch && axi_bready !== 1'b1 && bready_last)
+      bready_fell = cycle;
+    if (port_watch && axi_bready === 1'b1 && !bready_last)
+      bready_rose = cycle;
+    if (port_watch && fill_rsp_ready === 1'b1 && !rsp_ready_last)
+      rsp_ready_rose = cycle;
+    bready_last = axi_bready === 1'b1;
+    rsp_ready_last = fill_rsp_ready === 1'b1;
+  end
+
+  task automatic test_stray();
+    bring_up();
+    program_world();
+    stray_responses();
+  endtask
+
+  task automatic wait_strays(longint unsigned count, int limit, string what);
+    int waited;
+    waited = 0;
+    while (u_fill.strays < count && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_fill.strays < count)
+      fail($sformatf("%s: %0d unexpected responses not taken in %0d cycles", what, count - u_fill.strays, limit));
+  endtask
+
+  task automatic wait_outstanding(int count, int limit, string what);
+    int waited;
+    waited = 0;
+    while (u_fill.outstanding < count && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_fill.outstanding < count)
+      fail($sformatf("%s: only %0d fetches outstanding", what, u_fill.outstanding));
+  endtask
+
+  task automatic wait_judged(longint unsigned count, int limit, string what);
+    int waited;
+    waited = 0;
+    while (u_fill.judged_done < count && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_fill.judged_done < count)
+      fail($sformatf("%s: %0d responses offered around their request's handshake not taken in %0d cycles", what,
+                     count - u_fill.judged_done, limit));
+  endtask
+
+  // real responses offered while their request waits behind a used response, in its handshake cycle and in the
+  // cycle after it
+  task automatic judged_responses(string what);
+    longint unsigned start;
+    start = u_fill.judged_done;
+    u_fill.push_stray(RESPONSE_EARLY, 5'd0);
+    u_fill.push_stray(RESPONSE_SAME_CYCLE, 5'd0);
+    u_fill.push_stray(RESPONSE_EARLY, 5'd0);
+    u_fill.push_stray(RESPONSE_NEXT_CYCLE, 5'd0);
+    wait_judged(start + 4, 2000, what);
+  endtask
+
+  // a response for the slot of a request that fill_req_ready holds back, which is not outstanding yet
+  task automatic stray_before_request(string what);
+    longint unsigned start;
+    int waited;
+    u_fill.req_ready_percent = 0;
+    waited = 0;
+    while (fill_req_valid !== 1'b1 && waited < 300) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (fill_req_valid !== 1'b1)
+      fail($sformatf("%s: no fill request to hold back", what));
+    start = u_fill.strays;
+    u_fill.push_stray(STRAY_WAITING, 5'd0);
+    wait_strays(start + 1, 100, what);
+    u_fill.req_ready_percent = 100;
+  endtask
+
+  // A stray and a write response error taken offset cycles apart (the stray first for a negative offset) with the log
+  // clear. Both reach the log three cycles after they are taken, so the earlier one is logged, and in one cycle the
+  // write response error.
+  task automatic stray_meets_write_error(int offset);
+    logic [5:0] queue;
+    longint unsigned written;
+    longint unsigned start;
+    queue = queue_of_key(stray_hit_sid[0], stray_hit_ssid[0]);
+    u_axi.hold_b = 1'b1;
+    u_axi.error_percent = 100;
+    written = u_board.writes_seen;
+    send(0, stray_hit_sid[0], stray_hit_ssid[0]);
+    wait_written(written + 1, 200);
+    u_axi.error_percent = 0;
+    cycles(8);
+    start = u_fill.strays;
+    @(negedge clk_raw);
+    if (offset <= 0)
+      u_fill.push_stray(STRAY_ID, 5'd30);
+    else
+      u_axi.hold_b = 1'b0;
+    if (offset != 0)
+      @(negedge clk_raw);
+    if (offset <= 0)
+      u_axi.hold_b = 1'b0;
+    else
+      u_fill.push_stray(STRAY_ID, 5'd30);
+    wait_strays(start + 1, 50, "stray beside a write response error");
+    cycles(8);
+    if (int'(stray_cycle - write_error_cycle) != offset)
+      fail($sformatf("a stray taken %0d cycles after a write response error, %0d wanted",
+                     int'(stray_cycle - write_error_cycle), offset));
+    if (offset < 0)
+      reg_expect(REG_ERR_LOG0, stray_log(5'd30, 1'b1), 32'h0000_3FFF, "ERR_LOG0 after a stray taken first");
+    else
+      reg_expect(REG_ERR_LOG0, {18'd0, queue, 8'h73}, 32'h0000_3FFF,
+                 $sformatf("ERR_LOG0 after a stray taken %0d cycles after a write response error", offset));
+    reg_check(REG_ERR_COUNT, "ERR_COUNT after a stray beside a write response error");
+    drain("stray beside a write response error");
+    clear_log();
+  endtask
+
+  // an ERR_LOG0 access and a stray pushed delay cycles later, taken offset cycles after reg_req rose
+  task automatic log_access_beside_stray(bit write, int delay, logic [4:0] id, output logic [31:0] value,
+                                         output int offset);
+    longint unsigned start;
+    bit err;
+    start = u_fill.strays;
+    repeat (8) @(posedge reg_clk);
+    @(negedge reg_clk);
+    #1;
+    fork
+      reg_access(write, REG_ERR_LOG0, 32'hFFFF_FFFF, value, err);
+      begin
+        repeat (delay) @(negedge clk_raw);
+        u_fill.push_stray(STRAY_ID, id);
+      end
+    join
+    if (err)
+      fail("reg_err on an ERR_LOG0 access beside a stray");
+    wait_strays(start + 1, 100, "stray beside an ERR_LOG0 access");
+    cycles(6);
+    offset = int'(stray_cycle - reg_req_cycle);
+  endtask
+
+  // A read returns the log of the cycle in which the access arrives, and a write clears it in that cycle, so the
+  // first stray that a read misses reaches the log with a write raised at the same moment.
+  localparam int LOG_MEET_DELAYS = 14;
+
+  task automatic stray_meets_clear();
+    logic [31:0] value;
+    longint unsigned start;
+    int offset;
+    int offsets [LOG_MEET_DELAYS];
+    int meet;
+    meet = -1;
+    for (int delay = 0; delay < LOG_MEET_DELAYS; delay++) begin
+      clear_log();
+      log_access_beside_stray(1'b0, delay, 5'(8 + delay), value, offsets[delay]);
+      if (value[0] === 1'b0 && meet < 0)
+        meet = delay;
+      else if (value[0] === 1'b1 && meet >= 0)
+        fail($sformatf("ERR_LOG0 read shows a stray %0d cycles after reg_req but not one %0d cycles after it",
+                       offsets[delay], offsets[meet]));
+    end
+    if (meet <= 0)
+      fail("the ERR_LOG0 reads beside strays did not find the cycle in which an access arrives");
+    else
+      $display("BENCH note: an ERR_LOG0 access meets the event of a stray taken %0d cycles after reg_req rises",
+               offsets[meet]);
+    for (int delay = 0; delay < LOG_MEET_DELAYS && meet > 0; delay++) begin
+      clear_log();
+      start = u_fill.strays;
+      u_fill.push_stray(STRAY_ID, 5'd31);
+      wait_strays(start + 1, 100, "stray before an ERR_LOG0 write");
+      cycles(6);
+      log_access_beside_stray(1'b1, delay, 5'(8 + delay), value, offset);
+      if (offset != offsets[delay])
+        fail($sformatf("a stray pushed %0d cycles after an ERR_LOG0 write taken %0d cycles after reg_req, not %0d",
+                       delay, offset, offsets[delay]));
+      while (u_board.events.size() > 1)
+        u_board.events.delete(0);
+      if (delay < meet) begin
+        u_board.clear_events();
+        reg_expect(REG_ERR_LOG0, 32'd0, 32'h0000_0003,
+                   $sformatf("ERR_LOG0 after a write and a stray that reached the log %0d cycles before it",
+                             meet - delay));
+      end else begin
+        reg_expect(REG_ERR_LOG0, stray_log(5'(8 + delay), 1'b0), 32'h0000_3FFF,
+                   $sformatf("ERR_LOG0 after a write and a stray that reached the log %0d cycles after it",
+                             delay - meet));
+      end
+      reg_check(REG_ERR_COUNT, "ERR_COUNT after a write to ERR_LOG0 beside a stray");
+    end
+    clear_log();
+  endtask
+
+  // a stray offered 20 cycles after the memory test's length, in the initialization that follows it
+  localparam int MBIST_RUN_CYCLES = 31420;
+
+  task automatic stray_after_memory_test();
+    logic [31:0] data;
+    bit err;
+    int polls;
+    int waited;
+    longint unsigned start;
+    longint unsigned offered;
+    set_enable(1'b0);
+    drain("before the memory test");
+    clear_log();
+    mbist_window = 1'b1;
+    bready_fell = 0;
+    bready_rose = 0;
+    rsp_ready_rose = 0;
+    port_watch = 1'b1;
+    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
+    if (err)
+      fail("MBIST refused with the block idle and disabled");
+    u_board.reset_queues();
+    waited = 0;
+    while ((bready_fell == 0 || cycle < bready_fell + MBIST_RUN_CYCLES + 20) && waited < MBIST_RUN_CYCLES + 400)
+    begin
+      @(posedge clk);
+      waited++;
+    end
+    if (bready_fell == 0 || bready_rose != 0 || axi_bready !== 1'b0 || fill_rsp_ready !== 1'b0)
+      fail("the block was not initializing 20 cycles after the memory test's length");
+    start = u_fill.strays;
+    offered = cycle;
+    u_fill.push_stray(STRAY_ID, 5'd3);
+    wait_strays(start + 1, 400, "stray during the initialization after a memory test");
+    $display("BENCH note: stray offered %0d cycles after axi_bready fell, taken %0d cycles later",
+             offered - bready_fell, stray_cycle - offered);
+    if (bready_rose == 0 || rsp_ready_rose != bready_rose + 1)
+      fail($sformatf("fill_rsp_ready rose %0d cycles after axi_bready at the end of a memory test, 1 expected",
+                     int'(rsp_ready_rose - bready_rose)));
+    if (stray_cycle != rsp_ready_rose)
+      fail($sformatf("a stray that waited through the initialization was taken %0d cycles after fill_rsp_ready rose",
+                     int'(stray_cycle - rsp_ready_rose)));
+    polls = 0;
+    data = 32'd1;
+    while (data[0] === 1'b1 && polls < 100) begin
+      read_register(REG_MBIST, data);
+      polls++;
+    end
+    mbist_value = data;
+    if (data[2:0] !== 3'b010 || data[27:16] !== 12'd0)
+      fail($sformatf("MBIST reads %h at the end of the test, expected DONE without FAIL", data));
+    cycles(220);
+    mbist_window = 1'b0;
+    port_watch = 1'b0;
+    reg_expect(REG_ERR_LOG0, stray_log(5'd3, 1'b0), 32'h0000_FFFF, "ERR_LOG0 after a stray during initialization");
+    check_counters("stray offered during the initialization after a memory test");
+
+    // the caches start empty and hold each stream's own descriptors
+    program_queues();
+    set_enable(1'b1);
+    for (int k = 0; k < stray_miss_sid.size(); k++)
+      send(k % 2, stray_miss_sid[k], stray_miss_ssid[k]);
+    for (int k = 0; k < stray_hit_sid.size(); k++)
+      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
+    drain("keys sent after the memory test");
+    check_counters("keys sent after the memory test");
+  endtask
+
+  function automatic logic [31:0] stray_log(logic [4:0] id, bit lost);
+    return {18'd0, 1'b0, id, 4'd8, 2'd0, lost, 1'b1};
+  endfunction
+
+  // a CD of guest g's stream not fetched yet, on the stream's cached page or on a page of its own
+  function automatic logic [19:0] stray_cold_key(int g, bit new_page);
+    logic [19:0] ssid;
+    stray_serial++;
+    ssid = new_page ? 20'(20'h1000 * stray_serial + 20'h6) : 20'(20'h40 + 2 * stray_serial);
+    make_cd(stray_stream[g], ssid, queue_of_guest(g));
+    stray_miss_sid.push_back(stray_stream[g]);
+    stray_miss_ssid.push_back(ssid);
+    return ssid;
+  endfunction
+
+  // misses of guests 1 to 4 (a CD, a stage-2 entry and CD, a new stream with two keys, one key twice) and hits of
+  // guests 0, 5, 6 and 7
+  task automatic stray_traffic(int round, int hits);
+    logic [15:0] sid;
+    logic [19:0] ssid;
+    for (int g = 1; g < 4; g++) begin
+      ssid = stray_cold_key(g, (round + g) % 2 == 1);
+      send(g % 2, stray_stream[g], ssid);
+      if (g == 2)
+        send(1, stray_stream[g], ssid);
+    end
+    for (int i = 0; i < hits; i++)
+      send(i % 2, stray_hit_sid[i % stray_hit_sid.size()], stray_hit_ssid[i % stray_hit_sid.size()]);
+    sid = 16'(16'h2400 + 16 * stray_serial);
+    make_stream(sid, 4);
+    for (int k = 0; k < 2; k++) begin
+      make_cd(sid, 20'(2 + 2 * k), queue_of_guest(4));
+      stray_miss_sid.push_back(sid);
+      stray_miss_ssid.push_back(20'(2 + 2 * k));
+      send(k, sid, 20'(2 + 2 * k));
+    end
+  endtask
+
+  task automatic stray_responses();
+    logic [4:0] ids [24];
+    longint unsigned start;
+    logic [255:0] line;
+    int taken;
+    int reset_keys;
+
+    // streams of every guest; those of guests 0, 5, 6 and 7 are hit throughout
+    stray_hit_sid.delete();
+    stray_hit_ssid.delete();
+    stray_miss_sid.delete();
+    stray_miss_ssid.delete();
+    for (int g = 0; g < GUESTS; g++) begin
+      stray_stream[g] = 16'(16'h2000 + 16 * g);
+      make_stream(stray_stream[g], g);
+      make_cd(stray_stream[g], 20'd2, queue_of_guest(g));
+      send(g % 2, stray_stream[g], 20'd2);
+      if (g == 0 || g > 4) begin
+        make_cd(stray_stream[g], 20'd4, queue_of_guest(g));
+        send(g % 2, stray_stream[g], 20'd4);
+        for (int k = 0; k < 2; k++) begin
+          stray_hit_sid.push_back(stray_stream[g]);
+          stray_hit_ssid.push_back(20'(2 + 2 * k));
+        end
+      end
+    end
+    set_fill(10, 0);
+    drain("unexpected responses: streams cached");
+    clear_log();
+    check_counters("unexpected responses: start");
+
+    // Every 64-bit word of the stray line holds a valid descriptor of another guest and queue, so that a stray
+    // installed in a cache or a fetch slot sends a message elsewhere.
+    for (int w = 0; w < 4; w++)
+      line[64 * w +: 64] = {32'(draw64()), guest_vmid[7], 2'd0, 6'd15, 8'd1};
+    u_fill.stray_line = line;
+
+    // one with the block quiet is logged with its id, and a second sets LOST and keeps the first
+    start = u_fill.strays;
+    u_fill.push_stray(STRAY_ID, 5'd21);
+    wait_strays(start + 1, 100, "quiet block");
+    cycles(6);
+    reg_expect(REG_ERR_LOG0, stray_log(5'd21, 1'b0), 32'h0000_FFFF, "ERR_LOG0 after one unexpected response");
+    reg_check(REG_ERR_COUNT, "ERR_COUNT after one unexpected response");
+    u_fill.push_stray(STRAY_IDLE, 5'd0);
+    wait_strays(start + 2, 100, "quiet block");
+    cycles(6);
+    reg_expect(REG_ERR_LOG0, stray_log(5'd21, 1'b1), 32'h0000_FFFF, "ERR_LOG0 after a second unexpected response");
+    reg_check(REG_ERR_COUNT, "ERR_COUNT after two unexpected responses");
+    clear_log();
+    check_log("log cleared after unexpected responses");
+    stray_meets_clear();
+
+    // mid-traffic: ids 8 to 31 in a drawn order, responses to slots with no request outstanding or with a request
+    // not yet taken, and second responses to requests already answered, while other guests hit
+    for (int i = 0; i < 24; i++)
+      ids[i] = 5'(8 + i);
+    for (int i = 23; i > 0; i--) begin
+      int j;
+      logic [4:0] swap;
+      j = draw(i + 1);
+      swap = ids[i];
+      ids[i] = ids[j];
+      ids[j] = swap;
+    end
+    set_fill(40, 30);
+    stray_watch = 1'b1;
+    hits_under_miss = 0;
+    for (int round = 0; round < 6; round++) begin
+      stray_traffic(round, 24);
+      if (round % 3 == 0)
+        stray_before_request($sformatf("round %0d", round));
+      wait_outstanding(2, 300, $sformatf("round %0d", round));
+      start = u_fill.strays;
+      u_fill.push_stray(STRAY_AGAIN, 5'd0);
+      wait_strays(start + 1, 2000, $sformatf("round %0d", round));
+      judged_responses($sformatf("round %0d", round));
+      start = u_fill.strays;
+      for (int i = 0; i < 4; i++)
+        u_fill.push_stray(STRAY_ID, ids[4 * round + i]);
+      u_fill.push_stray(STRAY_IDLE, 5'd0);
+      u_fill.push_stray(STRAY_REPEAT, 5'd0);
+      wait_strays(start + 6, 2000, $sformatf("round %0d", round));
+    end
+    drain("unexpected responses in mid-traffic");
+    stray_watch = 1'b0;
+    if (hits_under_miss == 0)
+      fail("no message was written while a fetch was outstanding");
+    check_counters("unexpected responses in mid-traffic");
+
+    // every key again: the caches hold each stream's own descriptors
+    for (int k = 0; k < stray_miss_sid.size(); k++)
+      send(k % 2, stray_miss_sid[k], stray_miss_ssid[k]);
+    for (int k = 0; k < stray_hit_sid.size(); k++)
+      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
+    drain("keys sent again after unexpected responses");
+    check_counters("keys sent again after unexpected responses");
+    clear_log();
+
+    // strays back to back while both ports hit: the port takes one every second cycle and the hits go on
+    for (int i = 0; i < 160; i++)
+      send(i % 2, stray_hit_sid[i % stray_hit_sid.size()], stray_hit_ssid[i % stray_hit_sid.size()]);
+    cycles(20);
+    start = u_fill.strays;
+    burst_taken = 0;
+    burst_slow = 0;
+    burst_watch = 1'b1;
+    for (int i = 0; i < 48; i++)
+      u_fill.push_stray(STRAY_ID, 5'(8 + i % 24));
+    wait_strays(start + 48, 200, "back-to-back strays");
+    burst_watch = 1'b0;
+    if (burst_slow > 0 || burst_taken != 48)
+      fail($sformatf("%0d of %0d back-to-back strays taken later than two cycles after the one before", burst_slow,
+                     burst_taken));
+    drain("back-to-back strays");
+    check_counters("back-to-back strays");
+    clear_log();
+
+    for (int offset = -1; offset <= 1; offset++)
+      stray_meets_write_error(offset);
+
+    // rst_n alone in the cycle after an unexpected response, with fetches outstanding and hits in flight
+    set_fill(200, 0);
+    reset_keys = stray_miss_sid.size();
+    stray_traffic(6, 24);
+    wait_outstanding(2, 300, "before the core reset");
+    u_fill.push_stray(STRAY_ID, 5'd27);
+    taken = 0;
+    do begin
+      @(posedge clk);
+      taken++;
+    end while (!stray_taken_now() && taken < 500);
+    if (!stray_taken_now())
+      fail("the unexpected response before the core reset was not taken");
+    fork
+      core_reset_begin();
+      begin
+        @(negedge clk_raw);
+        old_id.delete();
+        old_line.delete();
+        old_requests.delete();
+        for (int i = 0; i < MISS_ENTRIES; i++) begin
+          if (u_fill.busy[i]) begin
+            old_id.push_back(5'(i));
+            old_line.push_back(u_fill.slot_line[i]);
+            old_requests.push_back(u_fill.requests_of(u_fill.slot_line[i]));
+          end
+        end
+      end
+    join
+    cycles(6);
+
+    // a message offered, and a register read raised, in the first cycle after the reset ends
+    send(0, stray_hit_sid[0], stray_hit_ssid[0]);
+    fork
+      core_reset_end();
+      begin
+        @(posedge rst_n);
+        @(posedge reg_clk);
+        reg_check(REG_ERR_COUNT, "ERR_COUNT read in the first cycle after a core reset");
+        if (core_initializing)
+          fail("a register read raised in the first cycle after a core reset was answered during the initialization");
+      end
+    join
+    wait_init();
+    check_log("error log after a core reset that followed an unexpected response");
+
+    // every fetch slot is idle after the reset, so a response to any of them is unexpected
+    start = u_fill.strays;
+    for (int id = 0; id < MISS_ENTRIES; id++)
+      u_fill.push_stray(STRAY_ID, 5'(id));
+    wait_strays(start + 8, 200, "after the core reset");
+    cycles(6);
+    reg_expect(REG_ERR_LOG0, stray_log(5'd0, 1'b1), 32'h0000_FFFF, "ERR_LOG0 after responses to idle slots");
+    reg_check(REG_ERR_COUNT, "ERR_COUNT after responses to idle slots");
+
+    // the real responses to the requests outstanding at the reset, to slots that have issued nothing since
+    if (old_id.size() < 2)
+      fail($sformatf("%0d fetches outstanding at the core reset, 2 wanted", old_id.size()));
+    clear_log();
+    start = u_fill.strays;
+    for (int i = 0; i < old_id.size(); i++)
+      u_fill.push_old_response(old_id[i], tables.read_line(old_line[i]), tables.line_has_error(old_line[i]));
+    wait_strays(start + 64'(old_id.size()), 200, "responses to requests made before the core reset");
+    cycles(6);
+    if (old_id.size() > 0)
+      reg_expect(REG_ERR_LOG0, stray_log(old_id[0], old_id.size() > 1), 32'h0000_FFFF,
+                 "ERR_LOG0 after responses to requests made before the core reset");
+    check_counters("responses to requests made before the core reset");
+    program_world();
+
+    // nothing of them was kept: every line that they carried is fetched again
+    set_fill(20, 10);
+    for (int k = reset_keys; k < stray_miss_sid.size(); k++)
+      send(k % 2, stray_miss_sid[k], stray_miss_ssid[k]);
+    for (int k = 0; k < stray_hit_sid.size(); k++)
+      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
+    drain("keys in flight at the core reset, sent again");
+    for (int i = 0; i < old_id.size(); i++)
+      if (u_fill.requests_of(old_line[i]) <= old_requests[i])
+        fail($sformatf("line %h, answered after the core reset, was not fetched again", {old_line[i], 5'd0}));
+    check_counters("keys in flight at the core reset, sent again");
+
+    // responses in the cycle after their request, among unexpected ones
+    set_fill(0, 3);
+    for (int round = 7; round < 10; round++) begin
+      stray_traffic(round, 16);
+      if (round == 8)
+        stray_before_request($sformatf("round %0d", round));
+      wait_outstanding(1, 300, $sformatf("round %0d", round));
+      start = u_fill.strays;
+      u_fill.push_stray(STRAY_AGAIN, 5'd0);
+      wait_strays(start + 1, 2000, $sformatf("round %0d", round));
+      judged_responses($sformatf("round %0d", round));
+      start = u_fill.strays;
+      u_fill.push_stray(STRAY_ID, ids[round]);
+      u_fill.push_stray(STRAY_IDLE, 5'd0);
+      u_fill.push_stray(STRAY_ID, ids[23 - round]);
+      u_fill.push_stray(STRAY_REPEAT, 5'd0);
+      wait_strays(start + 4, 2000, $sformatf("round %0d", round));
+    end
+    drain("unexpected responses after the core reset");
+    check_counters("unexpected responses after the core reset");
+    clear_log();
+    check_counters("unexpected responses end");
+
+    // each response offered around its request's handshake, as it was taken
+    $display("BENCH note: early responses %0d used %0d discarded, same-cycle %0d discarded %0d taken later, %s",
+             u_fill.early_used, u_fill.early_discarded, u_fill.same_discarded, u_fill.same_late,
+             $sformatf("next-cycle %0d used %0d taken later", u_fill.next_used, u_fill.next_late));
+    if (u_fill.early_used < 3 || u_fill.same_discarded < 3 || u_fill.next_used < 3)
+      fail("fewer than 3 responses of a kind were taken around their request's handshake as intended");
+
+    stray_after_memory_test();
+  endtask
--- a/tb/gqr_tb_tasks.svh
+++ b/tb/gqr_tb_tasks.svh
@@ -74,7 +74,7 @@
       REG_INV_SSID: value = inv_ssid_value;
       REG_ERR_LOG0: begin
         value = {30'd0, u_board.events.size() > 1, u_board.events.size() > 0};
-        mask = 32'h0000_C08F;
+        mask = 32'h0000_C00F;
       end
       REG_ERR_LOG1: mask = 32'hFFF0_0000;
       REG_ERR_COUNT: value = {16'd0, u_board.err_count};
@@ -251,8 +251,8 @@
       bit match;
       int cause;
       cause = u_board.events[i].cause;
-      match = int'(log0[6:4]) == cause;
-      if (cause == CAUSE_VMID || cause == CAUSE_DISABLED || cause == CAUSE_WRITE_ERROR)
+      match = int'(log0[7:4]) == cause;
+      if (cause == CAUSE_VMID || cause == CAUSE_DISABLED || cause == CAUSE_WRITE_ERROR || cause == CAUSE_STRAY)
         match = match && log0[13:8] == u_board.events[i].queue;
       if (cause >= CAUSE_ST_INVALID && cause <= CAUSE_DISABLED)
         match = match && log0[31:16] == u_board.events[i].sid;
