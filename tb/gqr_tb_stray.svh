  // unexpected fill responses in mid-traffic, with the error log and count, and a core reset right after one
  logic [15:0] stray_hit_sid [$];
  logic [19:0] stray_hit_ssid [$];
  logic [15:0] stray_miss_sid [$];
  logic [19:0] stray_miss_ssid [$];
  logic [15:0] stray_stream [GUESTS];
  int stray_serial = 0;

  // hits written while fetches were outstanding, the spacing of back-to-back strays, and the cycles in which the
  // last stray and the last write response error were taken
  bit stray_watch = 1'b0;
  int hits_under_miss = 0;
  bit burst_watch = 1'b0;
  int burst_taken = 0;
  int burst_slow = 0;
  longint unsigned burst_last = 0;
  longint unsigned stray_cycle = 0;
  longint unsigned write_error_cycle = 0;

  // the cycle in which reg_req rose, and the rises and falls of axi_bready and fill_rsp_ready around a memory test
  longint unsigned reg_req_cycle = 0;
  bit reg_req_last = 1'b0;
  bit port_watch = 1'b0;
  longint unsigned bready_fell = 0;
  longint unsigned bready_rose = 0;
  longint unsigned rsp_ready_rose = 0;
  bit bready_last = 1'b0;
  bit rsp_ready_last = 1'b0;

  // fetch slots with a request outstanding at the core reset, and the lines they asked for
  logic [4:0] old_id [$];
  logic [42:0] old_line [$];
  int old_requests [$];

  always @(posedge clk) begin
    if (stray_watch && rst_n && write_seen && u_fill.outstanding > 0)
      hits_under_miss++;
    if (burst_watch && stray_taken_now()) begin
      if (burst_taken > 0 && cycle - burst_last != 2)
        burst_slow++;
      burst_last = cycle;
      burst_taken++;
    end
    if (stray_taken_now())
      stray_cycle = cycle;
    if (axi_bvalid === 1'b1 && axi_bready === 1'b1 && axi_bresp !== 2'b00)
      write_error_cycle = cycle;
    if (reg_req === 1'b1 && !reg_req_last)
      reg_req_cycle = cycle;
    reg_req_last = reg_req === 1'b1;
    if (port_watch && axi_bready !== 1'b1 && bready_last)
      bready_fell = cycle;
    if (port_watch && axi_bready === 1'b1 && !bready_last)
      bready_rose = cycle;
    if (port_watch && fill_rsp_ready === 1'b1 && !rsp_ready_last)
      rsp_ready_rose = cycle;
    bready_last = axi_bready === 1'b1;
    rsp_ready_last = fill_rsp_ready === 1'b1;
  end

  task automatic test_stray();
    bring_up();
    program_world();
    stray_responses();
  endtask

  task automatic wait_strays(longint unsigned count, int limit, string what);
    int waited;
    waited = 0;
    while (u_fill.strays < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_fill.strays < count)
      fail($sformatf("%s: %0d unexpected responses not taken in %0d cycles", what, count - u_fill.strays, limit));
  endtask

  task automatic wait_outstanding(int count, int limit, string what);
    int waited;
    waited = 0;
    while (u_fill.outstanding < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_fill.outstanding < count)
      fail($sformatf("%s: only %0d fetches outstanding", what, u_fill.outstanding));
  endtask

  task automatic wait_judged(longint unsigned count, int limit, string what);
    int waited;
    waited = 0;
    while (u_fill.judged_done < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_fill.judged_done < count)
      fail($sformatf("%s: %0d responses offered around their request's handshake not taken in %0d cycles", what,
                     count - u_fill.judged_done, limit));
  endtask

  // real responses offered in their request's handshake cycle and in the cycle after it
  task automatic judged_responses(string what);
    longint unsigned start;
    start = u_fill.judged_done;
    u_fill.push_stray(RESPONSE_SAME_CYCLE, 5'd0);
    u_fill.push_stray(RESPONSE_NEXT_CYCLE, 5'd0);
    wait_judged(start + 2, 2000, what);
  endtask

  // A response for the slot of a request that waits on fill_req_ready, offered while fill_rsp_ready is low and taken
  // after that request. The write address channel is held until ingress stops, so that the pipeline stalls: of two
  // CD responses then taken, the second waits in the response register behind the first one's install, and
  // fill_rsp_ready stays low until the request has been let go, in every attempt. A stage-2 fill needs no pipeline
  // operation, so a CD of each page is fetched first to bring its stage-2 entry back into the cache.
  int early_attempts = 0;

  task automatic early_response(string what);
    logic [19:0] ssid;
    logic [42:0] waiting_line;
    longint unsigned start;
    int used;
    int closed;
    int waited;
    early_attempts++;
    used = u_fill.early_used;
    start = u_fill.judged_done;
    drain(what);

    // two CD fetches of guests 1 and 3 with their responses held, and a request of guest 2 held back
    for (int g = 1; g <= 3; g += 2) begin
      ssid = stray_cold_key(g, 1'b0);
      send(g % 2, stray_stream[g], ssid);
    end
    drain(what);
    u_fill.hold_all = 1'b1;
    for (int g = 1; g <= 3; g += 2) begin
      ssid = stray_cold_key(g, 1'b0);
      send(g % 2, stray_stream[g], ssid);
    end
    wait_outstanding(2, 1000, what);
    u_fill.req_ready_percent = 0;
    ssid = stray_cold_key(2, 1'b0);
    send(0, stray_stream[2], ssid);
    waited = 0;
    while (fill_req_valid !== 1'b1 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (fill_req_valid !== 1'b1)
      fail($sformatf("%s: no request to hold back", what));
    waiting_line = fill_req_addr;

    // hits of other guests until ingress has stayed closed for 20 cycles
    u_axi.aw_ready_percent = 0;
    for (int i = 0; i < 40; i++)
      send(i % 2, stray_hit_sid[i % stray_hit_sid.size()], stray_hit_ssid[i % stray_hit_sid.size()]);
    closed = 0;
    waited = 0;
    while (closed < 20 && waited < 1000) begin
      @(posedge clk);
      waited++;
      if (cmd_ready === 1'b0 && prq_ready === 1'b0 && u_cmd.backlog() > 0 && u_prq.backlog() > 0)
        closed++;
      else
        closed = 0;
    end
    if (closed < 20)
      fail($sformatf("%s: ingress did not stop behind the held write addresses", what));

    // the two held responses are taken, the early one follows them and its request is let go
    u_fill.push_stray(RESPONSE_EARLY, 5'd0);
    u_fill.hold_all = 1'b0;
    waited = 0;
    while (!u_fill.busy_line(waiting_line) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (!u_fill.busy_line(waiting_line))
      fail($sformatf("%s: the request held back was not taken", what));
    u_axi.aw_ready_percent = 100;
    wait_judged(start + 1, 2000, what);
    u_fill.req_ready_percent = 100;
    if (u_fill.early_used == used)
      fail($sformatf("%s: the response offered before its request was taken before it (attempt %0d)", what,
                     early_attempts));
  endtask

  // a response for the slot of a request that fill_req_ready holds back, which is not outstanding yet
  task automatic stray_before_request(string what);
    longint unsigned start;
    int waited;
    u_fill.req_ready_percent = 0;
    waited = 0;
    while (fill_req_valid !== 1'b1 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (fill_req_valid !== 1'b1)
      fail($sformatf("%s: no fill request to hold back", what));
    start = u_fill.strays;
    u_fill.push_stray(STRAY_WAITING, 5'd0);
    wait_strays(start + 1, 100, what);
    u_fill.req_ready_percent = 100;
  endtask

  // A stray and a write response error taken offset cycles apart (the stray first for a negative offset) with the log
  // clear. Both reach the log three cycles after they are taken, so the earlier one is logged, and in one cycle the
  // write response error.
  task automatic stray_meets_write_error(int offset);
    logic [5:0] queue;
    longint unsigned written;
    longint unsigned start;
    queue = queue_of_key(stray_hit_sid[0], stray_hit_ssid[0]);
    u_axi.hold_b = 1'b1;
    u_axi.error_percent = 100;
    written = u_board.writes_seen;
    send(0, stray_hit_sid[0], stray_hit_ssid[0]);
    wait_written(written + 1, 200);
    u_axi.error_percent = 0;
    cycles(8);
    start = u_fill.strays;
    @(negedge clk_raw);
    if (offset <= 0)
      u_fill.push_stray(STRAY_ID, 5'd30);
    else
      u_axi.hold_b = 1'b0;
    if (offset != 0)
      @(negedge clk_raw);
    if (offset <= 0)
      u_axi.hold_b = 1'b0;
    else
      u_fill.push_stray(STRAY_ID, 5'd30);
    wait_strays(start + 1, 50, "stray beside a write response error");
    cycles(8);
    if (int'(stray_cycle - write_error_cycle) != offset)
      fail($sformatf("a stray taken %0d cycles after a write response error, %0d wanted",
                     int'(stray_cycle - write_error_cycle), offset));
    if (offset < 0)
      reg_expect(REG_ERR_LOG0, stray_log(5'd30, 1'b1), 32'h0000_3FFF, "ERR_LOG0 after a stray taken first");
    else
      reg_expect(REG_ERR_LOG0, {18'd0, queue, 8'h73}, 32'h0000_3FFF,
                 $sformatf("ERR_LOG0 after a stray taken %0d cycles after a write response error", offset));
    reg_check(REG_ERR_COUNT, "ERR_COUNT after a stray beside a write response error");
    drain("stray beside a write response error");
    clear_log();
  endtask

  // an ERR_LOG0 access and a stray pushed delay cycles later, taken offset cycles after reg_req rose
  task automatic log_access_beside_stray(bit write, int delay, logic [4:0] id, output logic [31:0] value,
                                         output int offset);
    longint unsigned start;
    bit err;
    start = u_fill.strays;
    repeat (8) @(posedge reg_clk);
    @(negedge reg_clk);
    #1;
    fork
      reg_access(write, REG_ERR_LOG0, 32'hFFFF_FFFF, value, err);
      begin
        repeat (delay) @(negedge clk_raw);
        u_fill.push_stray(STRAY_ID, id);
      end
    join
    if (err)
      fail("reg_err on an ERR_LOG0 access beside a stray");
    wait_strays(start + 1, 100, "stray beside an ERR_LOG0 access");
    cycles(6);
    offset = int'(stray_cycle - reg_req_cycle);
  endtask

  // A read returns the log of the cycle in which the access arrives, and a write clears it in that cycle, so the
  // first stray that a read misses reaches the log with a write raised at the same moment.
  localparam int LOG_MEET_DELAYS = 14;

  task automatic stray_meets_clear();
    logic [31:0] value;
    longint unsigned start;
    int offset;
    int offsets [LOG_MEET_DELAYS];
    int meet;
    meet = -1;
    for (int delay = 0; delay < LOG_MEET_DELAYS; delay++) begin
      clear_log();
      log_access_beside_stray(1'b0, delay, 5'(8 + delay), value, offsets[delay]);
      if (value[0] === 1'b0 && meet < 0)
        meet = delay;
      else if (value[0] === 1'b1 && meet >= 0)
        fail($sformatf("ERR_LOG0 read shows a stray %0d cycles after reg_req but not one %0d cycles after it",
                       offsets[delay], offsets[meet]));
    end
    if (meet <= 0)
      fail("the ERR_LOG0 reads beside strays did not find the cycle in which an access arrives");
    else
      $display("BENCH note: an ERR_LOG0 access meets the event of a stray taken %0d cycles after reg_req rises",
               offsets[meet]);
    for (int delay = 0; delay < LOG_MEET_DELAYS && meet > 0; delay++) begin
      clear_log();
      start = u_fill.strays;
      u_fill.push_stray(STRAY_ID, 5'd31);
      wait_strays(start + 1, 100, "stray before an ERR_LOG0 write");
      cycles(6);
      log_access_beside_stray(1'b1, delay, 5'(8 + delay), value, offset);
      if (offset != offsets[delay])
        fail($sformatf("a stray pushed %0d cycles after an ERR_LOG0 write taken %0d cycles after reg_req, not %0d",
                       delay, offset, offsets[delay]));
      while (u_board.events.size() > 1)
        u_board.events.delete(0);
      if (delay < meet) begin
        u_board.clear_events();
        reg_expect(REG_ERR_LOG0, 32'd0, 32'h0000_0003,
                   $sformatf("ERR_LOG0 after a write and a stray that reached the log %0d cycles before it",
                             meet - delay));
      end else begin
        reg_expect(REG_ERR_LOG0, stray_log(5'(8 + delay), 1'b0), 32'h0000_3FFF,
                   $sformatf("ERR_LOG0 after a write and a stray that reached the log %0d cycles after it",
                             delay - meet));
      end
      reg_check(REG_ERR_COUNT, "ERR_COUNT after a write to ERR_LOG0 beside a stray");
    end
    clear_log();
  endtask

  // a stray offered 20 cycles after the memory test's length, in the initialization that follows it
  localparam int MBIST_RUN_CYCLES = 31420;

  task automatic stray_after_memory_test();
    logic [31:0] data;
    bit err;
    int polls;
    int waited;
    longint unsigned start;
    longint unsigned offered;
    set_enable(1'b0);
    drain("before the memory test");
    clear_log();
    mbist_window = 1'b1;
    bready_fell = 0;
    bready_rose = 0;
    rsp_ready_rose = 0;
    port_watch = 1'b1;
    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
    if (err)
      fail("MBIST refused with the block idle and disabled");
    u_board.reset_queues();
    waited = 0;
    while ((bready_fell == 0 || cycle < bready_fell + MBIST_RUN_CYCLES + 20) && waited < MBIST_RUN_CYCLES + 400)
    begin
      @(posedge clk);
      waited++;
    end
    if (bready_fell == 0 || bready_rose != 0 || axi_bready !== 1'b0 || fill_rsp_ready !== 1'b0)
      fail("the block was not initializing 20 cycles after the memory test's length");
    start = u_fill.strays;
    offered = cycle;
    u_fill.push_stray(STRAY_ID, 5'd3);
    wait_strays(start + 1, 400, "stray during the initialization after a memory test");
    $display("BENCH note: stray offered %0d cycles after axi_bready fell, taken %0d cycles later",
             offered - bready_fell, stray_cycle - offered);
    if (bready_rose == 0 || rsp_ready_rose != bready_rose + 1)
      fail($sformatf("fill_rsp_ready rose %0d cycles after axi_bready at the end of a memory test, 1 expected",
                     int'(rsp_ready_rose - bready_rose)));
    if (stray_cycle != rsp_ready_rose)
      fail($sformatf("a stray that waited through the initialization was taken %0d cycles after fill_rsp_ready rose",
                     int'(stray_cycle - rsp_ready_rose)));
    polls = 0;
    data = 32'd1;
    while (data[0] === 1'b1 && polls < 100) begin
      read_register(REG_MBIST, data);
      polls++;
    end
    mbist_value = data;
    if (data[2:0] !== 3'b010 || data[27:16] !== 12'd0)
      fail($sformatf("MBIST reads %h at the end of the test, expected DONE without FAIL", data));
    cycles(220);
    mbist_window = 1'b0;
    port_watch = 1'b0;
    reg_expect(REG_ERR_LOG0, stray_log(5'd3, 1'b0), 32'h0000_FFFF, "ERR_LOG0 after a stray during initialization");
    check_counters("stray offered during the initialization after a memory test");

    // the caches start empty and hold each stream's own descriptors
    program_queues();
    set_enable(1'b1);
    for (int k = 0; k < stray_miss_sid.size(); k++)
      send(k % 2, stray_miss_sid[k], stray_miss_ssid[k]);
    for (int k = 0; k < stray_hit_sid.size(); k++)
      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
    drain("keys sent after the memory test");
    check_counters("keys sent after the memory test");
  endtask

  function automatic logic [31:0] stray_log(logic [4:0] id, bit lost);
    return {18'd0, 1'b0, id, 4'd8, 2'd0, lost, 1'b1};
  endfunction

  // a CD of guest g's stream not fetched yet, on the stream's cached page or on a page of its own
  function automatic logic [19:0] stray_cold_key(int g, bit new_page);
    logic [19:0] ssid;
    stray_serial++;
    ssid = new_page ? 20'(20'h1000 * stray_serial + 20'h6) : 20'(20'h40 + 2 * stray_serial);
    make_cd(stray_stream[g], ssid, queue_of_guest(g));
    stray_miss_sid.push_back(stray_stream[g]);
    stray_miss_ssid.push_back(ssid);
    return ssid;
  endfunction

  // misses of guests 1 to 4 (a CD, a stage-2 entry and CD, a new stream with two keys, one key twice) and hits of
  // guests 0, 5, 6 and 7
  task automatic stray_traffic(int round, int hits);
    logic [15:0] sid;
    logic [19:0] ssid;
    for (int g = 1; g < 4; g++) begin
      ssid = stray_cold_key(g, (round + g) % 2 == 1);
      send(g % 2, stray_stream[g], ssid);
      if (g == 2)
        send(1, stray_stream[g], ssid);
    end
    for (int i = 0; i < hits; i++)
      send(i % 2, stray_hit_sid[i % stray_hit_sid.size()], stray_hit_ssid[i % stray_hit_sid.size()]);
    sid = 16'(16'h2400 + 16 * stray_serial);
    make_stream(sid, 4);
    for (int k = 0; k < 2; k++) begin
      make_cd(sid, 20'(2 + 2 * k), queue_of_guest(4));
      stray_miss_sid.push_back(sid);
      stray_miss_ssid.push_back(20'(2 + 2 * k));
      send(k, sid, 20'(2 + 2 * k));
    end
  endtask

  task automatic stray_responses();
    logic [4:0] ids [24];
    longint unsigned start;
    logic [255:0] line;
    int taken;
    int reset_keys;

    // streams of every guest; those of guests 0, 5, 6 and 7 are hit throughout
    stray_hit_sid.delete();
    stray_hit_ssid.delete();
    stray_miss_sid.delete();
    stray_miss_ssid.delete();
    for (int g = 0; g < GUESTS; g++) begin
      stray_stream[g] = 16'(16'h2000 + 16 * g);
      make_stream(stray_stream[g], g);
      make_cd(stray_stream[g], 20'd2, queue_of_guest(g));
      send(g % 2, stray_stream[g], 20'd2);
      if (g == 0 || g > 4) begin
        make_cd(stray_stream[g], 20'd4, queue_of_guest(g));
        send(g % 2, stray_stream[g], 20'd4);
        for (int k = 0; k < 2; k++) begin
          stray_hit_sid.push_back(stray_stream[g]);
          stray_hit_ssid.push_back(20'(2 + 2 * k));
        end
      end
    end
    set_fill(10, 0);
    drain("unexpected responses: streams cached");
    clear_log();
    check_counters("unexpected responses: start");

    // Every 64-bit word of the stray line holds a valid descriptor of another guest and queue, so that a stray
    // installed in a cache or a fetch slot sends a message elsewhere.
    for (int w = 0; w < 4; w++)
      line[64 * w +: 64] = {32'(draw64()), guest_vmid[7], 2'd0, 6'd15, 8'd1};
    u_fill.stray_line = line;

    // one with the block quiet is logged with its id, and a second sets LOST and keeps the first
    start = u_fill.strays;
    u_fill.push_stray(STRAY_ID, 5'd21);
    wait_strays(start + 1, 100, "quiet block");
    cycles(6);
    reg_expect(REG_ERR_LOG0, stray_log(5'd21, 1'b0), 32'h0000_FFFF, "ERR_LOG0 after one unexpected response");
    reg_check(REG_ERR_COUNT, "ERR_COUNT after one unexpected response");
    u_fill.push_stray(STRAY_IDLE, 5'd0);
    wait_strays(start + 2, 100, "quiet block");
    cycles(6);
    reg_expect(REG_ERR_LOG0, stray_log(5'd21, 1'b1), 32'h0000_FFFF, "ERR_LOG0 after a second unexpected response");
    reg_check(REG_ERR_COUNT, "ERR_COUNT after two unexpected responses");
    clear_log();
    check_log("log cleared after unexpected responses");
    stray_meets_clear();

    // mid-traffic: ids 8 to 31 in a drawn order, responses to slots with no request outstanding or with a request
    // not yet taken, and second responses to requests already answered, while other guests hit
    for (int i = 0; i < 24; i++)
      ids[i] = 5'(8 + i);
    for (int i = 23; i > 0; i--) begin
      int j;
      logic [4:0] swap;
      j = draw(i + 1);
      swap = ids[i];
      ids[i] = ids[j];
      ids[j] = swap;
    end
    set_fill(40, 30);
    stray_watch = 1'b1;
    hits_under_miss = 0;
    for (int round = 0; round < 6; round++) begin
      stray_traffic(round, 24);
      if (round % 3 == 0)
        stray_before_request($sformatf("round %0d", round));
      wait_outstanding(2, 300, $sformatf("round %0d", round));
      start = u_fill.strays;
      u_fill.push_stray(STRAY_AGAIN, 5'd0);
      wait_strays(start + 1, 2000, $sformatf("round %0d", round));
      judged_responses($sformatf("round %0d", round));
      start = u_fill.strays;
      for (int i = 0; i < 4; i++)
        u_fill.push_stray(STRAY_ID, ids[4 * round + i]);
      u_fill.push_stray(STRAY_IDLE, 5'd0);
      u_fill.push_stray(STRAY_REPEAT, 5'd0);
      wait_strays(start + 6, 2000, $sformatf("round %0d", round));
      early_response($sformatf("round %0d", round));
      early_response($sformatf("round %0d", round));
    end
    drain("unexpected responses in mid-traffic");
    stray_watch = 1'b0;
    if (hits_under_miss == 0)
      fail("no message was written while a fetch was outstanding");
    check_counters("unexpected responses in mid-traffic");

    // every key again: the caches hold each stream's own descriptors
    for (int k = 0; k < stray_miss_sid.size(); k++)
      send(k % 2, stray_miss_sid[k], stray_miss_ssid[k]);
    for (int k = 0; k < stray_hit_sid.size(); k++)
      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
    drain("keys sent again after unexpected responses");
    check_counters("keys sent again after unexpected responses");
    clear_log();

    // strays back to back while both ports hit: the port takes one every second cycle and the hits go on; the hit
    // keys go once more alone first, since the keys sent with them can evict one of their descriptors
    for (int k = 0; k < stray_hit_sid.size(); k++)
      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
    drain("hit keys before back-to-back strays");
    for (int i = 0; i < 160; i++)
      send(i % 2, stray_hit_sid[i % stray_hit_sid.size()], stray_hit_ssid[i % stray_hit_sid.size()]);
    cycles(20);
    start = u_fill.strays;
    burst_taken = 0;
    burst_slow = 0;
    burst_watch = 1'b1;
    for (int i = 0; i < 48; i++)
      u_fill.push_stray(STRAY_ID, 5'(8 + i % 24));
    wait_strays(start + 48, 200, "back-to-back strays");
    burst_watch = 1'b0;
    if (burst_slow > 0 || burst_taken != 48)
      fail($sformatf("%0d of %0d back-to-back strays taken later than two cycles after the one before", burst_slow,
                     burst_taken));
    drain("back-to-back strays");
    check_counters("back-to-back strays");
    clear_log();

    for (int offset = -1; offset <= 1; offset++)
      stray_meets_write_error(offset);

    // rst_n alone in the cycle after an unexpected response, with fetches outstanding and hits in flight
    set_fill(200, 0);
    reset_keys = stray_miss_sid.size();
    stray_traffic(6, 24);
    wait_outstanding(2, 300, "before the core reset");
    u_fill.push_stray(STRAY_ID, 5'd27);
    taken = 0;
    do begin
      @(posedge clk);
      taken++;
    end while (!stray_taken_now() && taken < 500);
    if (!stray_taken_now())
      fail("the unexpected response before the core reset was not taken");
    fork
      core_reset_begin();
      begin
        @(negedge clk_raw);
        old_id.delete();
        old_line.delete();
        old_requests.delete();
        for (int i = 0; i < MISS_ENTRIES; i++) begin
          if (u_fill.busy[i]) begin
            old_id.push_back(5'(i));
            old_line.push_back(u_fill.slot_line[i]);
            old_requests.push_back(u_fill.requests_of(u_fill.slot_line[i]));
          end
        end
      end
    join
    cycles(6);

    // a message offered, and a register read raised, in the first cycle after the reset ends
    send(0, stray_hit_sid[0], stray_hit_ssid[0]);
    fork
      core_reset_end();
      begin
        @(posedge rst_n);
        @(posedge reg_clk);
        reg_check(REG_ERR_COUNT, "ERR_COUNT read in the first cycle after a core reset");
        if (core_initializing)
          fail("a register read raised in the first cycle after a core reset was answered during the initialization");
      end
    join
    wait_init();
    check_log("error log after a core reset that followed an unexpected response");

    // every fetch slot is idle after the reset, so a response to any of them is unexpected
    start = u_fill.strays;
    for (int id = 0; id < MISS_ENTRIES; id++)
      u_fill.push_stray(STRAY_ID, 5'(id));
    wait_strays(start + 8, 200, "after the core reset");
    cycles(6);
    reg_expect(REG_ERR_LOG0, stray_log(5'd0, 1'b1), 32'h0000_FFFF, "ERR_LOG0 after responses to idle slots");
    reg_check(REG_ERR_COUNT, "ERR_COUNT after responses to idle slots");

    // the real responses to the requests outstanding at the reset, to slots that have issued nothing since
    if (old_id.size() < 2)
      fail($sformatf("%0d fetches outstanding at the core reset, 2 wanted", old_id.size()));
    clear_log();
    start = u_fill.strays;
    for (int i = 0; i < old_id.size(); i++)
      u_fill.push_old_response(old_id[i], tables.read_line(old_line[i]), tables.line_has_error(old_line[i]));
    wait_strays(start + 64'(old_id.size()), 200, "responses to requests made before the core reset");
    cycles(6);
    if (old_id.size() > 0)
      reg_expect(REG_ERR_LOG0, stray_log(old_id[0], old_id.size() > 1), 32'h0000_FFFF,
                 "ERR_LOG0 after responses to requests made before the core reset");
    check_counters("responses to requests made before the core reset");
    program_world();

    // nothing of them was kept: every line that they carried is fetched again
    set_fill(20, 10);
    for (int k = reset_keys; k < stray_miss_sid.size(); k++)
      send(k % 2, stray_miss_sid[k], stray_miss_ssid[k]);
    for (int k = 0; k < stray_hit_sid.size(); k++)
      send(k % 2, stray_hit_sid[k], stray_hit_ssid[k]);
    drain("keys in flight at the core reset, sent again");
    for (int i = 0; i < old_id.size(); i++)
      if (u_fill.requests_of(old_line[i]) <= old_requests[i])
        fail($sformatf("line %h, answered after the core reset, was not fetched again", {old_line[i], 5'd0}));
    check_counters("keys in flight at the core reset, sent again");

    // responses in the cycle after their request, among unexpected ones
    set_fill(0, 3);
    for (int round = 7; round < 10; round++) begin
      stray_traffic(round, 16);
      if (round == 8)
        stray_before_request($sformatf("round %0d", round));
      wait_outstanding(1, 300, $sformatf("round %0d", round));
      start = u_fill.strays;
      u_fill.push_stray(STRAY_AGAIN, 5'd0);
      wait_strays(start + 1, 2000, $sformatf("round %0d", round));
      judged_responses($sformatf("round %0d", round));
      start = u_fill.strays;
      u_fill.push_stray(STRAY_ID, ids[round]);
      u_fill.push_stray(STRAY_IDLE, 5'd0);
      u_fill.push_stray(STRAY_ID, ids[23 - round]);
      u_fill.push_stray(STRAY_REPEAT, 5'd0);
      wait_strays(start + 4, 2000, $sformatf("round %0d", round));
      early_response($sformatf("round %0d", round));
      early_response($sformatf("round %0d", round));
    end
    drain("unexpected responses after the core reset");
    check_counters("unexpected responses after the core reset");
    clear_log();
    check_counters("unexpected responses end");
    reuse_responses();

    // each response offered around its request's handshake, as it was taken
    $display("BENCH note: early responses %0d used %0d discarded, same-cycle %0d discarded %0d taken later, %s",
             u_fill.early_used, u_fill.early_discarded, u_fill.same_discarded, u_fill.same_late,
             $sformatf("next-cycle %0d used %0d taken later", u_fill.next_used, u_fill.next_late));
    if (u_fill.early_used != early_attempts || u_fill.early_discarded > 0)
      fail($sformatf("%0d of %0d responses offered before their request were taken after it", u_fill.early_used,
                     early_attempts));
    if (u_fill.same_discarded < 3 || u_fill.next_used < 3)
      fail("fewer than 3 responses of a kind were taken around their request's handshake as intended");

    stray_after_memory_test();
  endtask
