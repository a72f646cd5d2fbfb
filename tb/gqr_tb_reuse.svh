  // Responses used after their slot's reuse (integration notes, "Known limits"): a response that names a slot with a
  // request outstanding is used as that request's response, whatever request it answers.
  logic [15:0] reuse_old_sid [MISS_ENTRIES];
  logic [255:0] reuse_old_data [MISS_ENTRIES];
  bit reuse_old_busy [MISS_ENTRIES];

  function automatic logic [42:0] cd_line(logic [15:0] sid, logic [19:0] ssid);
    logic [47:0] address;
    address = cd_address(sid, ssid);
    return address[47:5];
  endfunction

  function automatic int slot_of_line(logic [42:0] line);
    for (int i = 0; i < MISS_ENTRIES; i++)
      if (u_fill.busy[i] && u_fill.slot_line[i] == line)
        return i;
    return -1;
  endfunction

  // the message of (sid, ssid) is expected where the descriptor that the block installs sends it
  function automatic void route(logic [15:0] sid, logic [19:0] ssid, logic [5:0] queue, logic [15:0] vmid);
    outcome_t outcome;
    outcome.cause = 3'(CAUSE_NONE);
    outcome.queue = queue;
    outcome.vmid = vmid;
    stale_route[{ssid, sid}] = outcome;
  endfunction

  function automatic void unroute(logic [15:0] sid, logic [19:0] ssid);
    stale_route.delete({ssid, sid});
  endfunction

  task automatic wait_slot_line(int slot, logic [42:0] line, int limit, string what);
    int waited;
    waited = 0;
    while (!(u_fill.busy[slot] && u_fill.slot_line[slot] == line) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!(u_fill.busy[slot] && u_fill.slot_line[slot] == line))
      fail($sformatf("%s: slot %0d did not request line %h", what, slot, {line, 5'd0}));
  endtask

  task automatic wait_slot_free(int slot, int limit, string what);
    int waited;
    waited = 0;
    while (u_fill.busy[slot] && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_fill.busy[slot])
      fail($sformatf("%s: slot %0d still has its request outstanding", what, slot));
  endtask

  // seven slots fetch for guests 1 to 7 with their responses held, so that every later fetch takes the eighth
  task automatic hold_seven_slots(output int free, input string what);
    logic [19:0] ssid;
    u_fill.hold_all = 1'b1;
    for (int g = 1; g < GUESTS; g++) begin
      ssid = stray_cold_key(g, 1'b0);
      send(g % 2, stray_stream[g], ssid);
    end
    wait_outstanding(MISS_ENTRIES - 1, 1000, what);
    free = -1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (u_fill.busy[i])
        u_fill.held_lines[u_fill.slot_line[i]] = 1'b1;
      else
        free = i;
    end
    u_fill.hold_all = 1'b0;
    if (u_fill.outstanding != MISS_ENTRIES - 1 || free < 0)
      fail($sformatf("%s: %0d slots held, %0d wanted", what, u_fill.outstanding, MISS_ENTRIES - 1));
  endtask

  task automatic reuse_responses();
    clear_log();
    set_fill(30, 0);
    reuse_second_response();
    reuse_across_invalidation();
    reuse_across_core_reset();
  endtask

  // A second response to a slot's request, offered once the slot's next request has been taken, is used as that
  // request's response. The response that it displaces is used by the slot's following request, and that request's
  // own response then finds the slot idle and is discarded with cause 8.
  task automatic reuse_second_response();
    logic [15:0] sid;
    logic [19:0] first;
    logic [19:0] second;
    logic [19:0] third;
    logic [15:0] vmid;
    longint unsigned written;
    longint unsigned fetches;
    longint unsigned start;
    int slot;
    sid = stray_stream[0];
    vmid = guest_vmid[0];
    hold_seven_slots(slot, "second response after reuse");

    // three CDs of guest 0 at one offset of their lines, for queues 0, 8 and 0
    first = stray_cold_key(0, 1'b0);
    second = stray_cold_key(0, 1'b0);
    third = stray_cold_key(0, 1'b0);
    make_cd(sid, first, 6'd0);
    make_cd(sid, second, 6'd8);
    make_cd(sid, third, 6'd0);

    // the first request of the free slot is answered
    written = u_board.writes_seen;
    send(0, sid, first);
    wait_written(written + 1, 1000);

    // its response offered again once the slot's next request is taken: the second key gets the first one's CD
    u_fill.held_lines[cd_line(sid, second)] = 1'b1;
    u_fill.held_lines[cd_line(sid, third)] = 1'b1;
    route(sid, second, 6'd0, vmid);
    send(1, sid, second);
    wait_slot_line(slot, cd_line(sid, second), 1000, "second response after reuse");
    u_fill.push_stale(5'(slot), tables.read_line(cd_line(sid, first)), 1'b0);
    wait_written(written + 2, 1000);

    // the displaced response is used by the slot's following request, whose own response is then discarded
    route(sid, third, 6'd8, vmid);
    send(0, sid, third);
    wait_slot_line(slot, cd_line(sid, third), 1000, "displaced response");
    u_fill.push_stale(5'(slot), tables.read_line(cd_line(sid, second)), 1'b0);
    wait_written(written + 3, 1000);
    wait_slot_free(slot, 100, "displaced response");
    start = u_fill.strays;
    u_fill.push_old_response(5'(slot), tables.read_line(cd_line(sid, third)), 1'b0);
    wait_strays(start + 1, 200, "response displaced to an idle slot");
    cycles(6);
    reg_expect(REG_ERR_LOG0, stray_log(5'(slot), 1'b0), 32'h0000_FFFF, "ERR_LOG0 after a displaced response");

    // the CDs installed stay cached: both keys hit and go where they went
    fetches = u_fill.requests;
    send(1, sid, second);
    send(0, sid, third);
    wait_written(written + 5, 1000);
    if (u_fill.requests != fetches)
      fail("a CD installed from a response to another request was fetched again");
    u_fill.held_lines.delete();
    drain("second response after reuse");
    check_counters("second response after reuse");

    // an invalidation of each removes them, and both keys are fetched for their own queues
    invalidate(2, sid, second);
    invalidate(2, sid, third);
    unroute(sid, second);
    unroute(sid, third);
    fetches = u_fill.requests;
    send(0, sid, second);
    send(1, sid, third);
    drain("keys fetched again after the invalidations");
    if (u_fill.requests - fetches < 2)
      fail("a CD installed from a response to another request survived its invalidation");
    check_counters("keys fetched again after the invalidations");
    clear_log();
  endtask

  // A response to a request made before an INV, offered once a slot's request for the same line is taken after
  // the command's acknowledge, installs the old descriptor.
  task automatic reuse_across_invalidation();
    logic [15:0] sid;
    logic [19:0] ssid;
    logic [255:0] old_line;
    logic [15:0] vmid;
    longint unsigned written;
    longint unsigned fetches;
    longint unsigned start;
    int before_slot;
    int slot;
    sid = stray_stream[0];
    vmid = guest_vmid[0];
    ssid = stray_cold_key(0, 1'b0);
    make_cd(sid, ssid, 6'd0);
    written = u_board.writes_seen;
    send(0, sid, ssid);
    wait_request(cd_address(sid, ssid), 1000);
    before_slot = slot_of_line(cd_line(sid, ssid));
    old_line = tables.read_line(cd_line(sid, ssid));
    wait_written(written + 1, 1000);

    // the CD moves to queue 8 and is invalidated; the acknowledge ends the command
    drain("before the invalidation");
    make_cd(sid, ssid, 6'd8);
    invalidate(2, sid, ssid);

    // the fetch after it is answered with the response from before it
    u_fill.held_lines[cd_line(sid, ssid)] = 1'b1;
    route(sid, ssid, 6'd0, vmid);
    send(1, sid, ssid);
    wait_request(cd_address(sid, ssid), 1000);
    slot = slot_of_line(cd_line(sid, ssid));
    if (slot < 0) begin
      fail("no fetch after the invalidation");
      return;
    end
    $display("BENCH note: the response from before the INV is %s (slot %0d, then slot %0d)",
             slot == before_slot ? "a second response to its slot" : "misrouted to another slot", before_slot, slot);
    u_fill.push_stale(5'(slot), old_line, 1'b0);
    wait_written(written + 2, 1000);
    wait_slot_free(slot, 100, "response from before an INV");
    start = u_fill.strays;
    u_fill.push_old_response(5'(slot), tables.read_line(cd_line(sid, ssid)), 1'b0);
    wait_strays(start + 1, 200, "response displaced by one from before an INV");
    u_fill.held_lines.delete();

    // the old CD stays cached after the acknowledge
    fetches = u_fill.requests;
    send(0, sid, ssid);
    drain("response from before an INV");
    if (u_fill.requests != fetches)
      fail("the CD installed from before the INV was fetched again");
    check_counters("response from before an INV");

    // a second invalidation removes it
    invalidate(2, sid, ssid);
    unroute(sid, ssid);
    send(1, sid, ssid);
    drain("key fetched again after the second invalidation");
    check_counters("key fetched again after the second invalidation");
    clear_log();
  endtask

  // A response to a request made before a core reset, offered once its slot has issued a new request, is used as
  // that request's response: the ST entry of a stream from before the reset is installed for a new stream. Every
  // stream from before the reset sends its SSID 2 to queue 5, so the outcome does not depend on the slot.
  task automatic reuse_across_core_reset();
    logic [15:0] sid;
    logic [15:0] old_sid;
    longint unsigned written;
    longint unsigned fetches;
    int slot;
    int outstanding_at_reset;

    // before the reset every slot fetches the ST entry of a new stream of guest 5, each at offset 0 of its line
    u_fill.hold_all = 1'b1;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      sid = 16'(16'h2A00 + 2 * i);
      make_stream(sid, 5);
      make_cd(sid, 20'd2, 6'd5);
      send(i % 2, sid, 20'd2);
    end
    wait_outstanding(MISS_ENTRIES, 2000, "ST fetches before the core reset");
    outstanding_at_reset = 0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      reuse_old_busy[i] = u_fill.busy[i];
      reuse_old_sid[i] = 16'(({u_fill.slot_line[i], 5'd0} - tables.st_base) >> 4);
      reuse_old_data[i] = tables.read_line(u_fill.slot_line[i]);
      outstanding_at_reset += u_fill.busy[i] ? 1 : 0;
    end
    core_reset(8);
    u_fill.hold_all = 1'b0;
    program_world();

    // the first request of a new stream of guest 6 is answered with its slot's response from before the reset
    sid = 16'h2B00;
    make_stream(sid, 6);
    make_cd(sid, 20'd2, 6'd6);
    route(sid, 20'd2, 6'd5, guest_vmid[5]);
    u_fill.hold_all = 1'b1;
    written = u_board.writes_seen;
    send(0, sid, 20'd2);
    wait_request(st_address(sid), 1000);
    slot = slot_of_line(tables.st_address(sid) >> 5);
    if (slot < 0 || !reuse_old_busy[slot]) begin
      fail($sformatf("the first request after the core reset took slot %0d, which had no request at the reset", slot));
      u_fill.hold_all = 1'b0;
      return;
    end
    old_sid = reuse_old_sid[slot];
    u_fill.push_stale(5'(slot), reuse_old_data[slot], 1'b0);
    wait_slot_free(slot, 200, "response from before the core reset");
    u_fill.hold_all = 1'b0;
    wait_written(written + 1, 2000);
    $display("BENCH note: %0d ST requests outstanding at the core reset; slot %0d's, for stream %h, used for stream %h",
             outstanding_at_reset, slot, old_sid, sid);

    // the stream keeps the ST entry from before the reset
    fetches = u_fill.requests;
    send(1, sid, 20'd2);
    drain("response from before the core reset");
    if (u_fill.requests != fetches)
      fail("the ST entry installed from before the core reset was fetched again");
    check_counters("response from before the core reset");

    // an invalidation by stream removes it
    invalidate(1, sid, 20'd0);
    unroute(sid, 20'd2);
    send(0, sid, 20'd2);
    drain("stream fetched again after its invalidation");
    check_counters("stream fetched again after its invalidation");
    clear_log();
  endtask
