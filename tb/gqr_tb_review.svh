  // cases found in a second review of the plan
  task automatic test_review();
    bring_up();
    program_world();
    make_keys(8, 2, 40);
    warm_keys(1'b0);
    record_writes = 1'b1;
    review_fill_against_hit();
    review_miss_then_hit();
    review_replay_not_starved();
    review_invalidate_waits();
    check_counters("review");
    test_findings();
  endtask

  // a fill for another CD of the same set lands between a hit's tag read and data read
  task automatic review_fill_against_hit();
    logic [15:0] sid;
    logic [19:0] ssids [$];
    logic [19:0] held [$];
    logic [5:0] queues [3];
    int fetches_before;
    sid = 16'd800;
    queues = '{6'd38, 6'd46, 6'd54};
    make_stream(sid, 6);
    foreach (queues[i])
      program_queue(queues[i], queue_base(queues[i]), 4'd15, guest_vmid[6], 1'b1);
    set_fill(30, 0);

    // every CD of the stream here has SSID bits 6:0 equal, so all of them fall in one CD set
    for (int n = 0; n < 40; n++) begin
      ssids.push_back(20'h22 + 20'(128 * n));
      make_cd(sid, ssids[n], queues[n % 3]);
    end

    // eight fills into the set leave it full, replacing its ways in the order in which they were filled
    for (int n = 0; n < 8; n++)
      send_alone(0, sid, ssids[n]);
    for (int n = 4; n < 8; n++)
      held.push_back(ssids[n]);

    // the next fill replaces the way of the oldest CD, which a hit reads just then
    for (int n = 8; n < 38; n++) begin
      logic [47:0] line;
      logic [47:0] target_line;
      logic [19:0] target;
      longint unsigned previous;
      longint unsigned taken;
      longint unsigned start;
      int offset;
      offset = (n - 8) / 2 - 6;
      target = held[0];
      target_line = cd_address(sid, target);
      line = cd_address(sid, ssids[n]);
      u_fill.hold_line = line[47:5];
      u_fill.hold_line_active = 1'b1;
      previous = u_board.writes_seen;
      start = cycle;
      send(1, sid, ssids[n]);
      wait_request(line, 600);
      cycles(32);
      taken = accepted[0];
      if (offset < 0) begin
        u_fill.hold_line_active = 1'b0;
        cycles(-offset);
        send(0, sid, target);
      end else begin
        send(0, sid, target);
        wait_accepted(0, taken + 1, 200);
        cycles(offset);
        u_fill.hold_line_active = 1'b0;
      end
      wait_written(previous + 2, 2000);

      // a target that missed was fetched again and took the next way in turn
      void'(held.pop_front());
      held.push_back(ssids[n]);
      if (u_fill.requested_cycle(target_line[47:5]) > start) begin
        void'(held.pop_front());
        held.push_back(target);
      end
    end

    // the four CDs that the set holds now hit, so no CD was installed twice or lost
    fetches_before = int'(u_fill.requests);
    foreach (held[i])
      send_alone(0, sid, held[i]);
    if (int'(u_fill.requests) != fetches_before)
      fail($sformatf("%0d fetches for the four CDs that their set should hold", int'(u_fill.requests) - fetches_before));
    foreach (ssids[n])
      send(n % 2, sid, ssids[n]);
    drain("fill against a hit");
    check_counters("fill against a hit");
  endtask

  // a miss, then a hit of the same guest and queue right behind it
  task automatic review_miss_then_hit();
    logic [15:0] sa;
    logic [15:0] sb;
    logic [5:0] queue;
    logic [127:0] first;
    logic [127:0] second;
    logic [47:0] address;
    sa = 16'd810;
    sb = 16'd811;
    queue = 6'd10;
    program_queue(18, queue_base(18), 4'd15, guest_vmid[2], 1'b1);
    make_stream(sa, 2);
    make_stream(sb, 2);
    make_cd(sa, 20'd2, queue);
    make_cd(sb, 20'd2, queue);
    make_cd(sb, 20'd4, queue);
    make_cd(sb, 20'd6, 6'd18);
    set_fill(60, 0);
    send_alone(0, sb, 20'd2);

    // ST miss, then a hit on the same port in the next cycle
    first = make_message(sa, 20'd2);
    second = make_message(sb, 20'd2);
    send_message(0, first);
    send_message(0, second);
    drain("ST miss then hit");
    if (write_cycle(first) >= write_cycle(second))
      fail("a hit passed an ST miss of its own queue");

    // CD miss, then a hit of the same queue, and a hit of the guest's other queue
    first = make_message(sb, 20'd4);
    second = make_message(sb, 20'd2);
    send_message(1, first);
    send_message(1, second);
    send(1, sb, 20'd6);
    drain("CD miss then hit");
    if (write_cycle(first) >= write_cycle(second))
      fail("a hit passed a CD miss of its own queue");

    // the same guest's hit on its other queue waits behind the miss as well
    make_cd(sb, 20'd8, queue);
    first = make_message(sb, 20'd8);
    second = make_message(sb, 20'd6);
    send_message(0, first);
    send_message(0, second);
    drain("CD miss then a hit of the guest's other queue");
    if (write_cycle(first) >= write_cycle(second))
      fail("a hit passed a waiting message of its own guest");

    // an ST miss holds back every later message, even of another guest, until the ST entry returns
    make_stream(16'd812, 5);
    make_cd(16'd812, 20'd2, 6'd5);
    first = make_message(16'd812, 20'd2);
    second = make_message(key_sid[1], key_ssid[1]);
    send_message(0, first);
    send_message(0, second);
    drain("ST miss then another guest");
    address = st_address(16'd812);
    if (write_cycle(second) <= u_fill.taken_cycle(address[47:5]))
      fail($sformatf("a hit of another guest behind an ST miss was written in cycle %0d, before the ST entry returned in cycle %0d",
                     write_cycle(second), u_fill.taken_cycle(address[47:5])));
    check_counters("miss then hit");
  endtask

  // A and C wait in one guest's list; A's fill returns while other guests hit every cycle
  task automatic review_replay_not_starved();
    logic [15:0] sid;
    logic [5:0] queue;
    logic [127:0] a;
    logic [127:0] c;
    logic [127:0] later [$];
    logic [47:0] a_line;
    logic [47:0] c_line;
    longint unsigned fill_cycle;
    int alone;
    int others [$];
    int waited;
    sid = 16'd820;
    queue = 6'd11;
    make_stream(sid, 3);
    make_cd(sid, 20'd2, queue);
    make_cd(sid, 20'd4, queue);
    make_cd(sid, 20'd6, queue);
    set_fill(40, 0);
    send_alone(1, sid, 20'd2);
    for (int k = 0; k < key_sid.size(); k++)
      if (guest_of_queue(key_queue[k]) != 3)
        others.push_back(k);

    // the same replay with nothing else in the block gives the delay to compare against
    make_cd(sid, 20'd8, queue);
    a = make_message(sid, 20'd8);
    send_message(1, a);
    wait_written(u_board.writes_seen + 1, 1000);
    a_line = cd_address(sid, 20'd8);
    alone = int'(address_cycle(a) - u_fill.taken_cycle(a_line[47:5]));
    figure("review_replay_alone_cycles", real'(alone));

    a_line = cd_address(sid, 20'd4);
    c_line = cd_address(sid, 20'd6);
    u_fill.hold_line = c_line[47:5];
    u_fill.hold_line_active = 1'b1;
    a = make_message(sid, 20'd4);
    c = make_message(sid, 20'd6);
    send_message(1, a);
    send_message(1, c);
    for (int i = 0; i < 5; i++) begin
      later.push_back(make_message(sid, 20'd2));
      send_message(1, later[i]);
    end
    for (int i = 0; i < 1000; i++) begin
      send_key(0, others[draw(others.size())]);
      send_key(1, others[draw(others.size())]);
    end
    wait_request(a_line, 400);
    waited = 0;
    while (u_fill.taken_cycle(a_line[47:5]) == 64'hFFFF_FFFF_FFFF_FFFF && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    fill_cycle = u_fill.taken_cycle(a_line[47:5]);
    waited = 0;
    while (write_cycle(a) == 64'hFFFF_FFFF_FFFF_FFFF && waited < 600) begin
      @(posedge clk);
      waited++;
    end
    if (u_cmd.backlog() == 0 || u_prq.backlog() == 0)
      fail("the other guests' hits ran out before the replay was judged");
    if (write_cycle(a) == 64'hFFFF_FFFF_FFFF_FFFF)
      fail("a message whose fill returned was not written while other guests hit");
    else begin
      figure("review_replay_cycles", real'(address_cycle(a) - fill_cycle));
      if (address_cycle(a) - fill_cycle > alone + 2)
        fail($sformatf("a replay offered its write address %0d cycles after its fill against other guests' hits, %0d alone",
                       address_cycle(a) - fill_cycle, alone));
    end
    cycles(100);
    u_fill.hold_line_active = 1'b0;
    u_cmd.flush();
    u_prq.flush();
    drain("replay under hits");
    if (!(write_cycle(a) < write_cycle(c) && write_cycle(c) < write_cycle(later[0])))
      fail("a waiting guest's messages were written out of arrival order");
    check_counters("replay under hits");
  endtask

  // invalidation by stream with a message of the stream waiting on its CD
  task automatic review_invalidate_waits();
    logic [15:0] sid;
    logic [5:0] queue;
    logic [127:0] message;
    logic [47:0] line;
    sid = 16'd830;
    queue = 6'd12;
    make_stream(sid, 4);
    make_cd(sid, 20'd2, queue);
    make_cd(sid, 20'd4, queue);
    set_fill(10, 0);
    send_alone(0, sid, 20'd2);
    set_fill(300, 0);
    u_axi.b_latency = 150;
    message = make_message(sid, 20'd4);
    watch(message, queue);
    send_message(0, message);
    line = cd_address(sid, 20'd4);
    wait_request(line, 300);
    invalidate(1, sid, 20'd0);
    if (!watch_responded)
      fail("the invalidation was acknowledged before the waiting message's write response");
    else if (watch_response_time > u_reg.ack_time)
      fail("the invalidation was acknowledged before the waiting message's write response");
    axi_defaults();
    set_fill(10, 0);
    send(0, sid, 20'd2);
    drain("invalidation with a waiting message");
    check_counters("invalidation with a waiting message");
  endtask

  // random traffic, drops, errors, invalidations and back-pressure together
  task automatic test_random();
    int keys;
    logic [15:0] streams [$];
    bring_up();
    program_world();
    program_queue(40, queue_base(40), 4'd3, guest_vmid[0], 1'b1);
    program_queue(63, queue_base(63), 4'd15, guest_vmid[7], 1'b0);
    make_keys(12, 3, 40);
    for (int s = 0; s < 12; s++)
      streams.push_back(key_sid[3 * s]);
    add_key(key_sid[0], 20'd300, 6'd40);
    add_key(key_sid[21], 20'd302, 6'd63);
    add_key(key_sid[3], 20'd304, 6'd2);
    keys = key_sid.size();
    set_st(16'd900, 1'b0, guest_vmid[0], guest_s2base[0], 44'h500);
    tables.set_error(cd_address(key_sid[6], 20'd310), 1'b1);
    warm_keys(1'b0);
    check_counters("random start");
    clear_log();

    u_fill.req_ready_percent = 70;
    u_fill.rsp_gap_percent = 20;
    u_axi.aw_ready_percent = 75;
    u_axi.w_ready_percent = 70;
    u_axi.b_latency = 1;
    u_axi.b_latency_spread = 20;
    u_axi.error_percent = 2;
    u_cmd.gap_percent = 10;
    u_prq.gap_percent = 20;
    for (int round = 0; round < 2; round++) begin
      set_fill(5 + draw(60), draw(40));
      for (int i = 0; i < 300; i++) begin
        int pick;
        int port;
        pick = draw(100);
        port = draw(2);
        if (pick < 80) begin
          send_key(port, draw(keys));
        end else if (pick < 90) begin
          logic [15:0] sid;
          logic [19:0] ssid;
          sid = streams[draw(streams.size())];
          ssid = 20'(2 * (200 + draw(800)));
          if (!tables.cd_valid(sid, ssid))
            make_cd(sid, ssid, queue_of_guest(guest_of_sid(sid)));
          send(port, sid, ssid);
        end else if (pick < 95) begin
          send(port, 16'd900, 20'(draw(16)));
        end else begin
          send(port, key_sid[6], 20'd310);
        end
      end
      fork
        begin
          cycles(100 + draw(300));
          invalidate(draw(4), (draw(2) == 0) ? key_sid[draw(keys)] : guest_vmid[draw(GUESTS)], key_ssid[draw(keys)]);
        end
      join
      drain($sformatf("random round %0d", round));
      check_counters($sformatf("random round %0d", round));
      clear_log();
      write_register(queue_register(40, REG_QCONS), {16'd0, u_board.queue_widx[40]});
    end
  endtask
