  // directed cases from the counterexamples of the order and pipeline models

  int finding_serial = 0;

  task automatic wait_taken(logic [47:0] address, longint unsigned previous, int limit);
    int waited;
    waited = 0;
    while (u_fill.taken_cycle(address[47:5]) == previous && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("the held fill for %h was never taken", address));
  endtask

  task automatic test_findings();
    finding_st_miss_same_guest();
    finding_replay_place();
    finding_one_fetch();
    finding_relook_before_slot();
    finding_invalidate_drains();
    check_counters("model findings");
  endtask

  // an ST miss, and a hit of the same guest and queue on the other port a cycle later
  task automatic finding_st_miss_same_guest();
    logic [47:0] st_at;
    logic [47:0] cd_at;
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] c;
    logic [15:0] widx;
    longint unsigned taken;
    set_fill(10, 0);
    make_stream(16'h0120, 7);
    make_stream(16'h0340, 7);
    make_cd(16'h0120, 20'd2, 6'd7);
    make_cd(16'h0340, 20'd2, 6'd7);
    send_alone(1, 16'h0340, 20'd2);
    st_at = st_address(16'h0120);
    u_fill.held_lines[st_at[47:5]] = 1'b1;
    a = make_message(16'h0120, 20'd2);
    b = make_message(16'h0340, 20'd2);
    widx = u_board.queue_widx[7];
    send_message(0, a);
    wait_accepted(0, accepted[0] + 1, 200);
    send_message(1, b);
    cycles(200);
    if (u_board.queue_widx[7] != widx)
      fail("a queue was written while the ST entry of an earlier message of its guest was outstanding");
    u_fill.held_lines.delete(st_at[47:5]);
    drain("ST miss then a hit of its guest");
    if (write_cycle(a) >= write_cycle(b))
      fail("a hit of the guest was written before the ST miss ahead of it");

    // an ST fill error drops the first message; the next fetches again and a third joins it
    make_stream(16'h0160, 7);
    make_cd(16'h0160, 20'd2, 6'd7);
    st_at = st_address(16'h0160);
    cd_at = cd_address(16'h0160, 20'd2);
    tables.set_error(st_at, 1'b1);
    u_fill.held_lines[st_at[47:5]] = 1'b1;
    send(0, 16'h0160, 20'd2);
    wait_request(st_at, 200);
    taken = u_fill.taken_cycle(st_at[47:5]);
    u_fill.held_lines.delete(st_at[47:5]);
    wait_taken(st_at, taken, 200);
    tables.set_error(st_at, 1'b0);
    u_fill.held_lines[cd_at[47:5]] = 1'b1;
    a = make_message(16'h0160, 20'd2);
    c = make_message(16'h0160, 20'd2);
    taken = u_fill.taken_cycle(st_at[47:5]);
    send_message(0, a);
    wait_taken(st_at, taken, 300);
    send_message(0, c);
    cycles(20);
    u_fill.held_lines.delete(cd_at[47:5]);
    drain("ST fill error, then a fetch joined by a later message");
    if (u_fill.requests_of(cd_at[47:5]) != 1)
      fail($sformatf("%0d fetches of one CD for two messages of one slot", u_fill.requests_of(cd_at[47:5])));
    check_counters("ST fill error, then a fetch joined by a later message");
    clear_log();
  endtask

  // a replay keeps its place against messages of its queue that arrive while it is picked
  task automatic finding_replay_place();
    set_fill(10, 0);
    for (int variant = 0; variant < 2; variant++)
      for (int offset = 0; offset <= 12; offset++) begin
        logic [15:0] sid;
        logic [47:0] cd_at;
        longint unsigned taken;
        sid = 16'(16'h0200 + 16 * variant + offset);
        make_stream(sid, 5);
        make_cd(sid, 20'd2, 6'd13);
        cd_at = cd_address(sid, 20'd2);
        u_fill.held_lines[cd_at[47:5]] = 1'b1;
        send(0, sid, 20'd2);
        wait_request(cd_at, 300);
        cycles(12);
        taken = u_fill.taken_cycle(cd_at[47:5]);
        u_fill.held_lines.delete(cd_at[47:5]);
        wait_taken(cd_at, taken, 300);
        cycles(offset);
        send(0, sid, 20'd2);
        if (variant == 1)
          send(0, sid, 20'd2);
      end
    drain("replay keeps its place");
  endtask

  // one fetch for one CD whatever the second message's timing; with the second sent before the fill returns,
  // both replay back to back
  task automatic finding_one_fetch();
    logic [15:0] sid;
    sid = 16'h0500;
    make_stream(sid, 2);
    make_cd(sid, 20'd250, 6'd2);
    set_fill(10, 0);
    send_alone(0, sid, 20'd250);
    for (int offset = -6; offset <= 4; offset++) begin
      logic [19:0] ssid;
      logic [47:0] cd_at;
      longint unsigned previous;
      ssid = 20'(2 * (offset + 7));
      make_cd(sid, ssid, 6'd2);
      cd_at = cd_address(sid, ssid);
      u_fill.held_lines[cd_at[47:5]] = 1'b1;
      previous = u_board.writes_seen;
      send(0, sid, ssid);
      wait_request(cd_at, 300);
      cycles(12);
      if (offset < 0) begin
        send(0, sid, ssid);
        cycles(-offset);
        u_fill.held_lines.delete(cd_at[47:5]);
      end else begin
        u_fill.held_lines.delete(cd_at[47:5]);
        cycles(offset);
        send(0, sid, ssid);
      end
      wait_written(previous + 2, 1000);
      cycles(50);
      send_alone(0, sid, ssid);
      if (u_fill.requests_of(cd_at[47:5]) != 1)
        fail($sformatf("%0d fetches of one CD with the second message at offset %0d", u_fill.requests_of(cd_at[47:5]),
                       offset));
    end
    drain("one fetch for one CD");
  endtask

  // with every fetch slot busy, two messages of one stream wait; the first looks up again before it takes a slot
  task automatic finding_relook_before_slot();
    logic [15:0] others [MISS_ENTRIES];
    logic [47:0] lines [MISS_ENTRIES];
    logic [47:0] st_at;
    logic [47:0] cd_at;
    int waited;
    set_fill(10, 0);
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      others[i] = 16'(16'h0600 + 5 * i);
      make_stream(others[i], 4);
      make_cd(others[i], 20'd2, 6'd4);
      lines[i] = st_address(others[i]);
      u_fill.held_lines[lines[i][47:5]] = 1'b1;
      send(i % 2, others[i], 20'd2);
    end
    waited = 0;
    while (u_fill.outstanding < MISS_ENTRIES && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    if (u_fill.outstanding < MISS_ENTRIES)
      fail($sformatf("only %0d fetches outstanding for %0d streams", u_fill.outstanding, MISS_ENTRIES));
    make_stream(16'h0400, 3);
    make_cd(16'h0400, 20'd2, 6'd3);
    st_at = st_address(16'h0400);
    cd_at = cd_address(16'h0400, 20'd2);
    send(0, 16'h0400, 20'd2);
    send(0, 16'h0400, 20'd2);
    cycles(40);
    u_fill.held_lines.delete(lines[0][47:5]);
    cycles(200);
    if (u_fill.requests_of(st_at[47:5]) != 1 || u_fill.requests_of(cd_at[47:5]) != 1)
      fail($sformatf("%0d ST and %0d CD fetches for two messages of a stream that waited for a slot",
                     u_fill.requests_of(st_at[47:5]), u_fill.requests_of(cd_at[47:5])));
    u_fill.held_lines.delete();
    drain("second lookup before a new slot");
    if (u_fill.requests_of(st_at[47:5]) != 1 || u_fill.requests_of(cd_at[47:5]) != 1)
      fail("a descriptor of the stream was fetched again while cached");
  endtask

  // an invalidation drains before it sweeps, and its acknowledge follows the write responses
  task automatic finding_invalidate_drains();
    invalidate_with_waiting(1, 1'b0, 1'b0);
    invalidate_with_waiting(1, 1'b1, 1'b0);
    invalidate_with_waiting(0, 1'b0, 1'b0);
    invalidate_with_waiting(1, 1'b0, 1'b1);
    invalidate_with_waiting(0, 1'b1, 1'b1);
    invalidate_with_response_held(1);
    invalidate_with_response_held(0);
  endtask

  // a message waits on its CD fill while software moves the CD and invalidates; read_old makes the fill return
  // the CD as it was when requested, and other_guest moves it to a queue of another guest
  task automatic invalidate_with_waiting(int kind, bit read_old, bit other_guest);
    logic [15:0] sid;
    logic [47:0] cd_at;
    logic [5:0] new_queue;
    logic [127:0] message;
    int requests_before;
    longint unsigned taken;
    sid = 16'(16'h0700 + 8 * finding_serial);
    finding_serial++;
    new_queue = other_guest ? 6'd6 : 6'd13;
    set_fill(10, 0);
    make_stream(sid, 5);
    make_cd(sid, 20'd250, 6'd5);
    send_alone(0, sid, 20'd250);
    make_cd(sid, 20'd2, 6'd5);
    cd_at = cd_address(sid, 20'd2);
    u_fill.read_at_request = read_old;
    u_fill.held_lines[cd_at[47:5]] = 1'b1;
    message = make_message(sid, 20'd2);
    watch(message, 6'd5);
    send_message(0, message);
    wait_request(cd_at, 300);
    set_cd(cd_at, 1'b1, new_queue);
    if (!u_board.float_message(message, new_queue, other_guest))
      fail("the waiting message is not on the scoreboard");
    requests_before = u_fill.requests_of(cd_at[47:5]);
    taken = u_fill.taken_cycle(cd_at[47:5]);
    write_register(REG_INV_SSID, 32'd0);
    fork
      write_register(REG_INV, {sid, 14'd0, 2'(kind)});
      begin
        cycles(100);
        u_fill.held_lines.delete(cd_at[47:5]);
      end
      begin
        // ingress stays closed from the command at least until the fill that the invalidation waits for
        cycles(30);
        send_key(1, 0);
        while (u_fill.taken_cycle(cd_at[47:5]) == taken) begin
          @(posedge clk);
          if (cmd_ready === 1'b1 || prq_ready === 1'b1) begin
            fail("ingress open during an invalidation");
            break;
          end
        end
      end
    join
    u_fill.read_at_request = 1'b0;
    if (watch_written && (!watch_responded || watch_response_time > u_reg.ack_time))
      fail("the invalidation was acknowledged before the write response of the message that waited");

    // after the acknowledge the new CD is fetched and used
    send(0, sid, 20'd2);
    drain("after an invalidation with a message waiting");
    if (u_fill.requests_of(cd_at[47:5]) == requests_before)
      fail("no fetch of the moved CD after the invalidation");
    check_counters("invalidation with a message waiting");
    clear_log();
  endtask

  // a write whose response is held back keeps the invalidation from being acknowledged
  task automatic invalidate_with_response_held(int kind);
    logic [15:0] sid;
    logic [127:0] message;
    sid = 16'(16'h0700 + 8 * finding_serial);
    finding_serial++;
    set_fill(10, 0);
    make_stream(sid, 5);
    make_cd(sid, 20'd2, 6'd5);
    send_alone(0, sid, 20'd2);
    u_axi.hold_b = 1'b1;
    message = make_message(sid, 20'd2);
    watch(message, 6'd5);
    send_message(0, message);
    while (!watch_written)
      @(posedge clk);
    fork
      invalidate(kind, sid, 20'd0);
      begin
        cycles(300);
        u_axi.hold_b = 1'b0;
      end
    join
    if (!watch_responded || watch_response_time > u_reg.ack_time)
      fail("the invalidation was acknowledged before a held write response");
    drain("invalidation with a write response held");
  endtask
