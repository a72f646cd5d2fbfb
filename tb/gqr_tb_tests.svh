  // write cycle of every message, for checks of order across queues
  bit record_writes = 1'b0;
  longint unsigned written_at [logic [127:0]];

  int accepted_on [logic [127:0]];

  longint unsigned address_at [logic [127:0]];

  always @(posedge clk) begin
    if (record_writes && write_seen && rst_n) begin
      written_at[write_addr[4] ? write_data[255:128] : write_data[127:0]] = cycle;
      address_at[write_addr[4] ? write_data[255:128] : write_data[127:0]] = write_aw_cycle;
    end
    if (record_writes && rst_n && cmd_valid === 1'b1 && cmd_ready === 1'b1)
      accepted_on[cmd_data] = 0;
    if (record_writes && rst_n && prq_valid === 1'b1 && prq_ready === 1'b1)
      accepted_on[prq_data] = 1;
  end

  function automatic longint unsigned write_cycle(logic [127:0] message);
    if (written_at.exists(message))
      return written_at[message];
    return 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // the cycle in which the message's write address was first offered
  function automatic longint unsigned address_cycle(logic [127:0] message);
    if (address_at.exists(message))
      return address_at[message];
    return 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic send_message(int port, logic [127:0] message);
    if (port == 0)
      u_cmd.push(message);
    else
      u_prq.push(message);
  endtask

  // a message watched for its write and its response
  logic [127:0] watch_message = '0;
  bit watch_written = 1'b0;
  logic [5:0] watch_queue = '0;
  realtime watch_response_time = 0;
  bit watch_responded = 1'b0;

  always @(posedge clk) begin
    if (write_seen && rst_n && (write_addr[4] ? write_data[255:128] : write_data[127:0]) == watch_message) begin
      watch_written <= 1'b1;
      watch_queue <= write_id;
    end
    if (response_seen && rst_n && response_id == watch_queue && watch_written) begin
      watch_responded <= 1'b1;
      watch_response_time <= $realtime;
    end
  end

  function automatic void watch(logic [127:0] message, logic [5:0] queue);
    watch_message = message;
    watch_queue = queue;
    watch_written = 1'b0;
    watch_responded = 1'b0;
  endfunction

  function automatic logic [5:0] queue_of_key(logic [15:0] sid, logic [19:0] ssid);
    logic [127:0] cd;
    cd = tables.read_bytes(cd_address(sid, ssid), 16);
    return cd[13:8];
  endfunction

  task automatic wait_request(logic [47:0] address, int limit);
    int waited;
    waited = 0;
    while (!(u_fill.busy_line(address[47:5])) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("no fill request for %h", address));
  endtask

  task automatic wait_accepted(int port, longint unsigned count, int limit);
    int waited;
    waited = 0;
    while (accepted[port] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("port %0d took no message in %0d cycles", port, limit));
  endtask

  // the sustained hit workload: both ports offer every cycle and every lookup hits
  task automatic test_workload();
    longint unsigned start_accepted;
    longint unsigned start_fetches;
    real from_ns;
    real to_ns;
    int window;
    int keys;
    bring_up();
    program_world();
    make_keys(16, 3, 40);
    keys = key_sid.size();
    warm_keys(1'b1);
    check_counters("after warm-up");

    // hit latency: one message at a time, nothing else in the block
    u_board.measure_latency = 1'b1;
    for (int i = 0; i < 24; i++)
      send_alone(i % 2, key_sid[(i * 5) % keys], key_ssid[(i * 5) % keys]);
    u_board.measure_latency = 1'b0;
    figure("hit_latency_cycles", real'(u_board.max_latency));
    if (u_board.latency_samples != 24)
      fail($sformatf("hit latency measured on %0d of 24 messages", u_board.latency_samples));

    // power window
    window = 3000;
    for (int i = 0; i < window + 400; i++) begin
      send_key(0, draw(keys));
      send_key(1, draw(keys));
    end
    wait_accepted(0, accepted[0] + 100, 2000);
    @(posedge clk);
    from_ns = $realtime;
    start_accepted = accepted[0] + accepted[1];
    start_fetches = u_fill.requests;
    cycles(window);
    to_ns = $realtime;
    figure("hit_msgs_per_cycle", real'(accepted[0] + accepted[1] - start_accepted) / real'(window));
    figure("power_from_ns", from_ns);
    figure("power_to_ns", to_ns);
    figure("workload_window_fetches", real'(u_fill.requests - start_fetches));
    drain("workload");
    check_counters("workload");
  endtask

  // after an invalidation of all, 32 streams fill the 32 stage-2 entries, first with random guest pages and then
  // with their complements, so that every tag bit of every entry holds both values; each entry must then hit
  task automatic stage2_entries();
    logic [35:0] pages [32];
    set_fill(10, 0);
    for (int pass = 0; pass < 2; pass++) begin
      logic [47:0] s2_at [32];
      int counts [32];
      invalidate(0, 16'd0, 20'd0);
      for (int i = 0; i < 32; i++) begin
        logic [15:0] sid;
        logic [127:0] st;
        sid = 16'(16'h3000 + 64 * pass + i);
        pages[i] = pass == 0 ? {30'(tables.draw64()), 6'(i)} : ~pages[i];
        set_st(sid, 1'b1, guest_vmid[1], guest_s2base[1], {pages[i], 8'd0});
        st = st_entry(sid);
        s2_at[i] = s2_address(st, {pages[i], 12'd0});
        set_s2(s2_at[i], 1'b1, new_physical_page());
        make_cd(sid, 20'd0, 6'd1);
        make_cd(sid, 20'd2, 6'd9);
        counts[i] = u_fill.requests_of(s2_at[i][47:5]);
        send(0, sid, 20'd0);
      end
      drain("stage-2 entries filled");
      for (int i = 0; i < 32; i++)
        send(1, 16'(16'h3000 + 64 * pass + i), 20'd2);
      drain("stage-2 entries hit");
      for (int i = 0; i < 32; i++)
        if (u_fill.requests_of(s2_at[i][47:5]) != counts[i] + 1)
          fail($sformatf("guest page %h fetched %0d times for two messages, pass %0d", pages[i],
                         u_fill.requests_of(s2_at[i][47:5]) - counts[i], pass));
    end
    check_counters("stage-2 entries");
  endtask

  // a stream of each guest whose ST entry the caches hold, and CDs of it that no message has used yet
  int cold_serial = 0;

  function automatic logic [15:0] warm_stream(int g);
    return key_sid[warm_key(g)];
  endfunction

  function automatic int warm_key(int g);
    for (int k = 0; k < key_sid.size(); k++)
      if (guest_of_queue(key_queue[k]) == g)
        return k;
    return 0;
  endfunction

  function automatic logic [19:0] cold_cd(logic [15:0] sid, logic [5:0] queue);
    logic [19:0] ssid;
    ssid = 20'(20'h600 + 2 * cold_serial);
    cold_serial++;
    make_cd(sid, ssid, queue);
    return ssid;
  endfunction

  function automatic void hold_cd(logic [15:0] sid, logic [19:0] ssid, bit hold);
    logic [47:0] address;
    address = cd_address(sid, ssid);
    if (hold)
      u_fill.held_lines[address[47:5]] = 1'b1;
    else
      u_fill.held_lines.delete(address[47:5]);
  endfunction

  // Guest 2 waits on a held CD fetch with 111 messages, among which guest 5's two, also held, stand at positions
  // 105 and 96 + hole. Once guest 5 is written, 17 more of guest 2 wait, and a hit of guest 0, the 128th message in
  // the block, must still pass them all.
  task automatic staging_holes();
    set_fill(10, 0);
    for (int hole = 10; hole < 16; hole++) begin
      logic [15:0] a_sid;
      logic [15:0] c_sid;
      logic [19:0] a_ssid;
      logic [19:0] c_ssid;
      longint unsigned start;
      longint unsigned written;
      a_sid = warm_stream(2);
      c_sid = warm_stream(5);
      a_ssid = cold_cd(a_sid, queue_of_guest(2));
      c_ssid = cold_cd(c_sid, queue_of_guest(5));

      // one message alone first, so that every round starts from the same free slots
      send_alone(1, key_sid[warm_key(0)], key_ssid[warm_key(0)]);
      hold_cd(a_sid, a_ssid, 1'b1);
      hold_cd(c_sid, c_ssid, 1'b1);
      start = accepted[0];
      for (int p = 0; p < 112; p++)
        if (p == 105 || p == 96 + hole)
          send(0, c_sid, c_ssid);
        else
          send(0, a_sid, a_ssid);
      wait_accepted(0, start + 112, 1000);
      cycles(20);

      // the second guest leaves two holes
      written = u_board.writes_seen;
      hold_cd(c_sid, c_ssid, 1'b0);
      wait_written(written + 2, 1000);
      if (u_board.writes_seen != written + 2)
        fail($sformatf("%0d of the two released messages written, hole %0d", u_board.writes_seen - written, hole));
      cycles(10);

      start = accepted[0];
      for (int i = 0; i < STAGING_SLOTS - 111; i++)
        send(0, a_sid, a_ssid);
      wait_accepted(0, start + 64'(STAGING_SLOTS - 111), 300);
      cycles(4);
      written = u_board.writes_seen;
      send_key(1, warm_key(0));
      wait_written(written + 1, 300);
      if (u_board.writes_seen == written)
        fail($sformatf("a message of another guest waited behind 127 messages, hole %0d", hole));

      // exactly one more fits
      start = accepted[0];
      send(0, a_sid, a_ssid);
      send(0, a_sid, a_ssid);
      cycles(60);
      if (accepted[0] - start != 1)
        fail($sformatf("%0d messages accepted into one free staging slot, hole %0d", accepted[0] - start, hole));
      hold_cd(a_sid, a_ssid, 1'b0);
      drain("staging holes");
    end
    check_counters("staging holes");
  endtask

  // More cold keys than fetch slots. Guest 1 waits on a held fetch with 71 or 63 messages behind it, seven held
  // fetches of other guests take the remaining slots, and twelve cold keys then wait for a free fetch slot. Every
  // message must be written, in order per queue, once the fetches return.
  task automatic cold_keys_beyond_slots();
    set_fill(10, 0);
    for (int variant = 0; variant < 2; variant++) begin
      logic [15:0] a_sid;
      logic [19:0] a_ssid;
      logic [15:0] held_sid [MISS_ENTRIES - 1];
      logic [19:0] held_ssid [MISS_ENTRIES - 1];
      int behind;
      longint unsigned start;
      behind = variant == 0 ? 71 : 63;
      a_sid = warm_stream(1);
      a_ssid = cold_cd(a_sid, queue_of_guest(1));
      send_alone(1, key_sid[warm_key(0)], key_ssid[warm_key(0)]);
      hold_cd(a_sid, a_ssid, 1'b1);
      start = accepted[0];
      send(0, a_sid, a_ssid);
      for (int i = 0; i < MISS_ENTRIES - 1; i++) begin
        int g;
        g = 2 + i % (GUESTS - 2);
        held_sid[i] = warm_stream(g);
        held_ssid[i] = cold_cd(held_sid[i], queue_of_guest(g));
        hold_cd(held_sid[i], held_ssid[i], 1'b1);
        send(0, held_sid[i], held_ssid[i]);
      end
      for (int i = 0; i < behind; i++)
        send(0, a_sid, a_ssid);
      for (int i = 0; i < 12; i++) begin
        logic [15:0] sid;
        int g;
        g = 2 + (i * 3) % (GUESTS - 2);
        sid = warm_stream(g);
        send(0, sid, cold_cd(sid, queue_of_guest(g)));
      end
      wait_accepted(0, start + 64'(MISS_ENTRIES + behind + 12), 1000);
      cycles(150);
      hold_cd(a_sid, a_ssid, 1'b0);
      for (int i = 0; i < MISS_ENTRIES - 1; i++)
        hold_cd(held_sid[i], held_ssid[i], 1'b0);
      drain("cold keys beyond the fetch slots");
    end
    check_counters("cold keys beyond the fetch slots");
  endtask

  // Six streams share one ST set after an invalidation of all. Four fit the set's ways, so a second pass over them
  // fetches nothing. The fifth and sixth then evict two of the four, which must be fetched again.
  task automatic st_set_conflicts();
    logic [15:0] sids [6];
    logic [47:0] st_at [6];
    int counts [4];
    longint unsigned fetches;
    int refetched;
    set_fill(10, 0);
    invalidate(0, 16'd0, 20'd0);
    for (int i = 0; i < 6; i++) begin
      logic [9:0] tag;
      int g;
      tag = 10'(10'h150 + i);
      sids[i] = {tag, tag[5:0] ^ 6'h2A};
      g = (i + 1) % GUESTS;
      make_stream(sids[i], g);
      make_cd(sids[i], 20'd6, queue_of_guest(g));
      st_at[i] = st_address(sids[i]);
    end
    for (int i = 0; i < 4; i++)
      send_alone(i % 2, sids[i], 20'd6);
    fetches = u_fill.requests;
    for (int i = 0; i < 4; i++)
      send_alone((i + 1) % 2, sids[i], 20'd6);
    if (u_fill.requests != fetches)
      fail($sformatf("%0d fetches for four streams of one ST set that were all cached", u_fill.requests - fetches));

    for (int i = 4; i < 6; i++)
      send_alone(i % 2, sids[i], 20'd6);
    for (int i = 0; i < 4; i++)
      counts[i] = u_fill.requests_of(st_at[i][47:5]);
    for (int i = 0; i < 4; i++)
      send_alone(i % 2, sids[i], 20'd6);
    refetched = 0;
    for (int i = 0; i < 4; i++)
      refetched += u_fill.requests_of(st_at[i][47:5]) - counts[i];
    if (refetched < 2)
      fail($sformatf("%0d ST entries fetched again after six streams shared a set of four ways", refetched));
    drain("ST set conflicts");
    check_counters("ST set conflicts");
  endtask

  // misses: throughput at a fill latency, hits under misses, and the waiting capacity
  task automatic test_miss();
    int keys;
    int count;
    longint unsigned start_cycle;
    longint unsigned start_sum;
    longint unsigned start_written;
    logic [15:0] miss_sid [GUESTS];
    logic [5:0] miss_queue [GUESTS];
    bring_up();
    program_world();
    make_keys(8, 2, 40);
    keys = key_sid.size();
    warm_keys(1'b0);

    // miss throughput: every message needs its own CD fetch
    set_fill(100, 0);
    for (int g = 0; g < GUESTS; g++) begin
      miss_sid[g] = 16'(2000 + g * 3);
      miss_queue[g] = queue_of_guest(g);
      make_stream(miss_sid[g], g);
      make_cd(miss_sid[g], 20'd250, miss_queue[g]);
      send(g % 2, miss_sid[g], 20'd250);
    end
    drain("miss warm-up");
    count = 0;
    for (int i = 0; i < 16; i++)
      for (int g = 0; g < GUESTS; g++) begin
        make_cd(miss_sid[g], 20'(2 * i), miss_queue[g]);
        send(count % 2, miss_sid[g], 20'(2 * i));
        count++;
      end
    start_cycle = cycle;
    start_sum = u_fill.outstanding_sum;
    start_written = u_board.writes_seen;
    wait_written(start_written + 64'(count), 20000);
    figure("miss_fill_latency_cycles", 100.0);
    figure("miss_msgs_per_cycle", real'(count) / real'(cycle - start_cycle));
    figure("miss_fetches_in_flight", real'(u_fill.outstanding_sum - start_sum) / real'(cycle - start_cycle));
    drain("miss throughput");
    check_counters("miss throughput");

    // guest A misses on its CDs while the other guests hit
    begin
      logic [15:0] a_sid;
      logic [5:0] a_queue;
      logic [15:0] a_widx;
      int a_sent;
      int a_next;
      int window;
      longint unsigned b_start;
      longint unsigned a_start;
      longint unsigned b_offered;
      longint unsigned a_offered;
      int b_keys [$];
      a_sid = 16'(3000);
      a_queue = queue_of_guest(0);
      make_stream(a_sid, 0);
      make_cd(a_sid, 20'd1022, a_queue);
      send(1, a_sid, 20'd1022);
      drain("hit under miss warm-up");
      for (int k = 0; k < keys; k++)
        if (guest_of_queue(key_queue[k]) != 0)
          b_keys.push_back(k);
      for (int i = 0; i < 1200; i++)
        make_cd(a_sid, 20'(2 * i), a_queue);
      window = 2000;
      for (int i = 0; i < window + 500; i++)
        send_key(0, b_keys[draw(b_keys.size())]);
      a_widx = u_board.queue_widx[a_queue];
      a_sent = 0;
      a_next = 0;
      b_start = 0;
      a_start = 0;
      start_sum = 0;
      for (int c = 0; c < window + 400; c++) begin
        if (c == 400) begin
          b_start = accepted[0];
          a_start = accepted[1];
          start_sum = u_fill.outstanding_sum;
          b_offered = u_cmd.offered_cycles;
          a_offered = u_prq.offered_cycles;
        end
        if (a_sent - int'(u_board.queue_widx[a_queue] - a_widx) < 48 && u_prq.backlog() < 2) begin
          send(1, a_sid, 20'(2 * a_next));
          a_next++;
          a_sent++;
        end
        @(posedge clk);
      end
      figure("hum_fill_latency_cycles", 100.0);
      figure("hum_b_msgs_per_cycle", real'(accepted[0] - b_start) / real'(window));
      figure("hum_a_msgs_per_cycle", real'(accepted[1] - a_start) / real'(window));
      figure("hum_fetches_in_flight", real'(u_fill.outstanding_sum - start_sum) / real'(window));
      $display("BENCH note: guest B offered in %0d of %0d cycles, guest A in %0d", u_cmd.offered_cycles - b_offered,
               window, u_prq.offered_cycles - a_offered);
      u_cmd.flush();
      drain("hit under miss");
      check_counters("hit under miss");
    end

    staging_holes();
    cold_keys_beyond_slots();
    st_set_conflicts();
    stage2_entries();

    // the waiting capacity, filled at one message a cycle behind an ST miss
    begin
      logic [15:0] x_sid;
      logic [127:0] first;
      logic [47:0] address;
      longint unsigned returned;
      longint unsigned start_total;
      longint unsigned held_total;
      set_fill(900, 0);
      x_sid = 16'(3100);
      make_stream(x_sid, 3);
      make_cd(x_sid, 20'd4, queue_of_guest(3));
      record_writes = 1'b1;
      first = make_message(x_sid, 20'd4);
      send_message(0, first);
      wait_accepted(0, accepted[0] + 1, 200);
      cycles(4);
      start_total = accepted[0] + accepted[1];
      for (int i = 0; i < 150; i++) begin
        send_key(0, draw(keys));
        send_key(1, draw(keys));
        if (i % 16 == 5)
          send(1, x_sid, 20'd4);
      end
      cycles(700);
      held_total = accepted[0] + accepted[1] - start_total + 1;
      figure("waiting_capacity_messages", real'(held_total));
      if (held_total != 64'(STAGING_SLOTS))
        fail($sformatf("%0d messages accepted behind an ST miss, expected the %0d staging slots", held_total,
                       STAGING_SLOTS));
      if (cmd_ready !== 1'b0 || prq_ready !== 1'b0)
        fail("ingress ready with the staging buffer full");
      set_fill(20, 0);
      drain("waiting capacity");

      // behind an ST miss every message waits for the ST entry, and the miss's own guest for the miss
      address = st_address(x_sid);
      returned = u_fill.taken_cycle(address[47:5]);
      foreach (written_at[message])
        if (message[127:96] > first[127:96]) begin
          if (written_at[message] <= returned)
            fail($sformatf("message %h, accepted behind an ST miss, was written before that ST entry returned",
                           message));
          if (guest_of_sid(message[15:0]) == 3 && written_at[message] < write_cycle(first))
            fail($sformatf("message %h of the ST miss's guest was written before it", message));
        end
      record_writes = 1'b0;
      check_counters("waiting capacity");
    end
  endtask

  // drops, errors and invalidations
  task automatic test_errors();
    logic [15:0] sid;
    logic [5:0] qf;
    logic [5:0] q;
    logic [47:0] address;
    logic [127:0] st;
    bring_up();
    program_world();
    make_keys(8, 2, 40);
    warm_keys(1'b0);
    check_counters("start");
    set_fill(10, 5);

    // full queue of four entries, then room made by QCONS
    sid = 16'd500;
    make_stream(sid, 0);
    qf = 6'd8;
    program_queue(qf, queue_base(qf), 4'd2, guest_vmid[0], 1'b1);
    make_cd(sid, 20'd2, qf);
    for (int i = 0; i < 7; i++)
      send(0, sid, 20'd2);
    drain("full queue");
    check_counters("full queue");
    write_register(queue_register(qf, REG_QCONS), 32'd3);
    for (int i = 0; i < 4; i++)
      send(1, sid, 20'd2);
    drain("full queue after QCONS");
    check_counters("full queue after QCONS");
    write_register(queue_register(qf, REG_QSTAT), 32'h0000_FFFF);
    reg_check(queue_register(qf, REG_QSTAT), "QSTAT written without bit 16");
    write_register(queue_register(qf, REG_QSTAT), 32'h0001_0000);
    reg_check(queue_register(qf, REG_QSTAT), "QSTAT cleared");

    // a queue of one entry
    q = 6'd16;
    program_queue(q, queue_base(q), 4'd0, guest_vmid[0], 1'b1);
    make_cd(sid, 20'd4, q);
    for (int i = 0; i < 3; i++)
      send(0, sid, 20'd4);
    drain("one-entry queue");
    write_register(queue_register(q, REG_QCONS), 32'd1);
    send(0, sid, 20'd4);
    drain("one-entry queue after QCONS");
    check_counters("one-entry queue");

    // disabled queue and a queue of another guest
    q = 6'd24;
    program_queue(q, queue_base(q), 4'd15, guest_vmid[0], 1'b0);
    make_cd(sid, 20'd6, q);
    send(0, sid, 20'd6);
    drain("disabled queue");
    check_counters("disabled queue");
    clear_log();
    make_cd(sid, 20'd8, 6'd1);
    send(1, sid, 20'd8);
    drain("queue of another guest");
    check_counters("queue of another guest");
    clear_log();
    check_log("log cleared");

    // invalid ST, absent ST, invalid CD, invalid stage-2 entry
    set_st(16'd600, 1'b0, guest_vmid[1], guest_s2base[1], 44'h123);
    send(0, 16'd600, 20'd0);
    drain("invalid ST");
    check_counters("invalid ST");
    clear_log();
    send(1, 16'd601, 20'd3);
    drain("absent ST");
    check_counters("absent ST");
    clear_log();
    set_cd(cd_address(sid, 20'd10), 1'b0, qf);
    send(0, sid, 20'd10);
    drain("invalid CD");
    check_counters("invalid CD");
    clear_log();
    make_cd(sid, 20'd10, 6'd0);
    send(0, sid, 20'd10);
    drain("CD made valid");
    make_stream(16'd610, 2);
    st = st_entry(16'd610);
    address = s2_address(st, ipa_of(st, 20'd0));
    set_s2(address, 1'b0, 36'd0);
    send(1, 16'd610, 20'd0);
    drain("invalid stage-2 entry");
    check_counters("invalid stage-2 entry");
    clear_log();
    set_s2(address, 1'b1, new_physical_page());
    make_cd(16'd610, 20'd0, 6'd2);
    send(1, 16'd610, 20'd0);
    drain("stage-2 entry made valid");
    check_counters("stage-2 entry made valid");

    // fill errors on each of the three fetches; a failed descriptor is fetched again
    make_stream(16'd620, 3);
    make_cd(16'd620, 20'd2, 6'd3);
    tables.set_error(st_address(16'd620), 1'b1);
    send(0, 16'd620, 20'd2);
    drain("ST fill error");
    check_counters("ST fill error");
    clear_log();
    tables.set_error(st_address(16'd620), 1'b0);
    send(0, 16'd620, 20'd2);
    drain("ST fetched again");
    make_stream(16'd630, 4);
    make_cd(16'd630, 20'd2, 6'd4);
    st = st_entry(16'd630);
    address = s2_address(st, ipa_of(st, 20'd2));
    tables.set_error(address, 1'b1);
    send(1, 16'd630, 20'd2);
    drain("stage-2 fill error");
    check_counters("stage-2 fill error");
    clear_log();
    tables.set_error(address, 1'b0);
    send(1, 16'd630, 20'd2);
    drain("stage-2 fetched again");
    make_cd(16'd630, 20'd4, 6'd12);
    address = cd_address(16'd630, 20'd4);
    tables.set_error(address, 1'b1);
    for (int i = 0; i < 3; i++)
      send(0, 16'd630, 20'd4);
    drain("CD fill error for three messages");
    check_counters("CD fill error for three messages");
    clear_log();
    tables.set_error(address, 1'b0);
    send(0, 16'd630, 20'd4);
    drain("CD fetched again");
    check_counters("CD fetched again");

    // write response errors advance QPROD and are logged
    q = queue_of_key(key_sid[0], key_ssid[0]);
    u_axi.error_address[queue_base(q) + {28'd0, u_board.queue_widx[q][14:0], 4'd0}] = 1'b1;
    send_key(0, 0);
    drain("write response error");
    check_counters("write response error");
    clear_log();
    u_axi.error_address.delete();

    // two errors before software clears the log
    send(0, 16'd600, 20'd0);
    send(0, 16'd601, 20'd0);
    drain("lost error");
    check_counters("lost error");
    clear_log();
    check_counters("errors end");

    test_invalidations();
  endtask

  // each kind of invalidation, with fetches outstanding when it is written
  task automatic start_misses(logic [15:0] sid, logic [19:0] first_ssid, int count, logic [5:0] queue);
    for (int i = 0; i < count; i++) begin
      make_cd(sid, first_ssid + 20'(2 * i), queue);
      send(i % 2, sid, first_ssid + 20'(2 * i));
    end
    while (u_cmd.backlog() > 0 || u_prq.backlog() > 0)
      @(posedge clk);
    cycles(30);
    if (u_fill.outstanding == 0)
      fail("no fetch outstanding before the invalidation");
  endtask

  task automatic check_invalidate_done(string what);
    if (u_fill.outstanding != 0)
      fail($sformatf("%s acknowledged with %0d fetches outstanding", what, u_fill.outstanding));
    if (u_board.waiting_unfull_now != 0 || u_board.open_now != 0)
      fail($sformatf("%s acknowledged with %0d messages unwritten and %0d responses open", what,
                     u_board.waiting_unfull_now, u_board.open_now));
  endtask

  task automatic test_invalidations();
    logic [15:0] si;
    logic [15:0] sj;
    logic [15:0] sk;
    logic [15:0] sm;
    logic [127:0] st;
    logic [47:0] ipa;
    logic [47:0] s2_at;
    logic [47:0] old_cd;
    logic [47:0] new_cd;
    logic [35:0] new_page;
    logic [127:0] value;
    logic [5:0] old_queue;
    longint unsigned fetches;
    int upper [4] = '{20, 21, 22, 28};
    si = 16'd700;
    sj = 16'd710;
    sk = 16'd720;
    sm = 16'd730;
    foreach (upper[i])
      program_queue(upper[i], queue_base(upper[i]), 4'd15, guest_vmid[guest_of_queue(upper[i])], 1'b1);
    make_stream(si, 4);
    make_stream(sj, 5);
    make_stream(sk, 6);
    make_stream(sm, 7);
    make_cd(si, 20'd2, 6'd4);
    make_cd(si, 20'd4, 6'd12);
    make_cd(sj, 20'd2, 6'd5);
    make_cd(sj, 20'd4, 6'd13);
    make_cd(sk, 20'd2, 6'd6);
    make_cd(sk, 20'd8, 6'd14);
    set_fill(10, 0);
    send(0, si, 20'd2);
    send(0, si, 20'd4);
    send(1, sj, 20'd2);
    send(1, sj, 20'd4);
    send(0, sk, 20'd2);
    drain("invalidation warm-up");
    set_fill(300, 20);

    // by stream: the stream's ST entry and CDs change after the acknowledge
    start_misses(sm, 20'd100, 4, 6'd7);
    start_misses(si, 20'd100, 2, 6'd4);
    invalidate(1, si, 20'd0);
    check_invalidate_done("invalidation by stream");
    set_fill(10, 0);
    st = st_entry(si);
    new_page = tables.new_guest_page();
    set_st(si, 1'b1, st[31:16], st[83:48], {new_page, 8'd0});
    st = st_entry(si);
    set_s2(s2_address(st, {new_page, 12'd0}), 1'b1, new_physical_page());
    make_cd(si, 20'd2, 6'd20);
    make_cd(si, 20'd4, 6'd28);
    fetches = u_fill.requests;
    send(0, si, 20'd2);
    send(1, si, 20'd4);
    send(0, sj, 20'd2);
    drain("after invalidation by stream");
    if (u_fill.requests == fetches)
      fail("no fetch after an invalidation by stream");
    check_counters("invalidation by stream");

    // by stream and substream
    set_fill(300, 20);
    start_misses(sm, 20'd200, 3, 6'd7);
    invalidate(2, sj, 20'd2);
    check_invalidate_done("invalidation by substream");
    set_fill(10, 0);
    make_cd(sj, 20'd2, 6'd21);
    send(0, sj, 20'd2);
    send(1, sj, 20'd4);
    drain("after invalidation by substream");
    check_counters("invalidation by substream");

    // stage-2 by VMID: a CD never fetched must be found through the new stage-2 entry
    set_fill(300, 20);
    start_misses(sm, 20'd300, 3, 6'd7);
    invalidate(3, guest_vmid[6], 20'd0);
    check_invalidate_done("stage-2 invalidation");
    set_fill(10, 0);
    st = st_entry(sk);
    ipa = ipa_of(st, 20'd2);
    s2_at = s2_address(st, ipa);
    old_cd = cd_address(sk, 20'd2);
    new_page = new_physical_page();
    set_s2(s2_at, 1'b1, new_page);
    new_cd = cd_address(sk, 20'd2);
    value = tables.read_bytes(old_cd, 16);
    tables.write_bytes(new_cd, 16, value);
    value = tables.read_bytes({old_cd[47:12], 12'd0} + 48'h80, 16);
    old_queue = value[13:8];
    make_cd(sk, 20'd8, 6'd22);
    send(0, sk, 20'd8);
    send(1, sk, 20'd2);
    drain("after stage-2 invalidation");
    if (old_queue == 6'd22)
      fail("stage-2 case built wrongly");
    check_counters("stage-2 invalidation");

    // all, with the tables moved under it
    set_fill(300, 20);
    start_misses(sm, 20'd400, 4, 6'd7);
    invalidate(0, 16'd0, 20'd0);
    check_invalidate_done("invalidation of all");
    set_fill(10, 0);
    for (int k = 0; k < 4; k++)
      make_cd(key_sid[k], key_ssid[k], queue_of_guest(guest_of_queue(key_queue[k])));
    fetches = u_fill.requests;
    for (int k = 0; k < key_sid.size(); k++)
      send_key(k % 2, k);
    drain("after invalidation of all");
    if (u_fill.requests - fetches < 64'(key_sid.size()))
      fail($sformatf("%0d fetches for %0d keys after an invalidation of all", u_fill.requests - fetches,
                     key_sid.size()));
    check_counters("invalidation of all");
  endtask

  // resets in mid-traffic, each alone, and an access in the first cycle after each
  task automatic test_resets();
    int keys;
    logic [31:0] data;
    logic [31:0] value;
    bit err;
    longint unsigned fetches;
    bring_up();
    program_world();
    make_keys(8, 2, 40);
    keys = key_sid.size();
    warm_keys(1'b0);

    // a register read raised inside a core reset, and one raised in the first cycle after it, are answered only
    // once the initialization has ended, and find no memory test running
    core_reset_begin();
    fork
      begin
        reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFE, "STATUS read raised while the core is in reset");
        if (core_initializing)
          fail("a register read raised while the core was in reset was answered during the initialization");
      end
      begin
        cycles(12);
        core_reset_end();
      end
    join
    wait_init();
    core_reset_begin();
    cycles(8);
    fork
      core_reset_end();
      begin
        @(posedge rst_n);
        @(posedge reg_clk);
        reg_expect(REG_STATUS, 32'd0, 32'hFFFF_FFFE, "STATUS read in the first cycle after a core reset");
        if (core_initializing)
          fail("a register read raised in the first cycle after a core reset was answered during the initialization");
      end
    join
    wait_init();
    program_world();
    warm_keys(1'b0);

    // rst_n while axi_wready is held low after a write address
    u_axi.hold_w = 1'b1;
    for (int i = 0; i < 40; i++)
      send_key(i % 2, draw(keys));
    begin
      int waited;
      waited = 0;
      while (u_axi.aw_count <= u_axi.w_count && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (u_axi.aw_count <= u_axi.w_count)
        fail("no write address taken while axi_wready was held low");
    end
    cycles(5);
    u_cmd.offer_in_reset = 1'b1;
    u_prq.offer_in_reset = 1'b1;
    core_reset_begin();
    u_axi.hold_w = 1'b0;
    cycles(10);
    u_cmd.offer_in_reset = 1'b0;
    u_prq.offer_in_reset = 1'b0;
    cycles(2);

    // the tables move under the reset, so that nothing from before it can be used after it
    for (int k = 0; k < keys; k++)
      make_cd(key_sid[k], key_ssid[k], queue_of_guest(guest_of_queue(key_queue[k])));
    send_key(0, 0);
    fork
      core_reset_end();
      begin
        @(posedge rst_n);
        @(posedge reg_clk);
        value = 32'h1234_5640;
        u_reg.access(1'b1, queue_register(5, REG_QBASE_LO), value, data, err);
        if (err)
          fail("reg_err on the first access after a core reset");
        note_register_write(queue_register(5, REG_QBASE_LO), value);
      end
    join
    wait_init();
    reg_check(queue_register(5, REG_QBASE_LO), "queue write in the first cycle after a core reset");
    reg_check(REG_MSG_COUNT, "counters after a core reset");
    reg_check(REG_CTRL, "CTRL after a core reset");
    reg_check(REG_ST_BASE_LO, "ST_BASE after a core reset");
    program_world();
    for (int i = 0; i < 60; i++)
      send_key(i % 2, draw(keys));
    drain("after a core reset with a write open");
    check_counters("after a core reset with a write open");

    // rst_n while fills are outstanding; the fetch slots are used again after it
    set_fill(200, 30);
    fetches = u_fill.requests;
    for (int i = 0; i < 14; i++) begin
      make_cd(key_sid[i % keys], 20'(300 + 2 * i), key_queue[i % keys]);
      send(i % 2, key_sid[i % keys], 20'(300 + 2 * i));
    end
    cycles(60);
    if (u_fill.outstanding < 2)
      fail($sformatf("only %0d fetches outstanding before the core reset", u_fill.outstanding));
    core_reset_begin();
    cycles(6);
    for (int i = 0; i < 14; i++)
      make_cd(key_sid[i % keys], 20'(300 + 2 * i), queue_of_guest(guest_of_queue(key_queue[i % keys])));
    for (int k = 0; k < keys; k++)
      make_cd(key_sid[k], key_ssid[k], queue_of_guest(guest_of_queue(key_queue[k])));

    // a register access started while the core is in reset is carried out after initialization
    fork
      begin
        value = 32'hCAFE_0040;
        u_reg.access(1'b1, queue_register(9, REG_QBASE_LO), value, data, err);
        if (err)
          fail("reg_err on an access made while the core was in reset");
        note_register_write(queue_register(9, REG_QBASE_LO), value);
      end
      begin
        cycles(20);
        core_reset_end();
      end
    join
    wait_init();
    reg_check(queue_register(9, REG_QBASE_LO), "queue write made during a core reset");
    program_world();
    set_fill(20, 10);
    for (int i = 0; i < 14; i++)
      send(i % 2, key_sid[i % keys], 20'(300 + 2 * i));
    for (int i = 0; i < 40; i++)
      send_key(i % 2, draw(keys));
    drain("after a core reset with fills outstanding");
    check_counters("after a core reset with fills outstanding");

    // reg_rst_n during an invalidation of all, then a queue write in the first cycle after it
    set_fill(300, 0);
    for (int i = 0; i < 8; i++) begin
      make_cd(key_sid[i % keys], 20'(400 + 2 * i), key_queue[i % keys]);
      send(i % 2, key_sid[i % keys], 20'(400 + 2 * i));
    end
    for (int i = 0; i < 30; i++)
      send_key(i % 2, draw(keys));
    cycles(40);
    fork
      begin
        u_reg.access(1'b1, REG_INV, 32'd0, data, err);
        if (!u_reg.aborted)
          fail("the invalidation was acknowledged before reg_rst_n");
      end
      begin
        repeat (6) @(posedge reg_clk);
        reg_reset(4);
      end
    join
    u_reg.delay_after_reset = 3;
    value = 32'h00AB_0CC0;
    write_register(queue_register(11, REG_QBASE_LO), value);
    u_reg.delay_after_reset = 0;
    reg_check(queue_register(11, REG_QBASE_LO), "queue write in the first cycle after a register-side reset");
    drain("after a register-side reset");
    check_counters("after a register-side reset");
    set_fill(20, 0);
    fetches = u_fill.requests;
    send_key(0, 0);
    drain("after the invalidation that outlived its reset");
    if (u_fill.requests == fetches)
      fail("a key hit after the invalidation of all that a register-side reset cut off");

    // reg_rst_n alone in mid-traffic
    for (int i = 0; i < 300; i++)
      send_key(i % 2, draw(keys));
    cycles(30);
    reg_reset(3);
    reg_check(REG_CTRL, "CTRL after a register-side reset");
    drain("traffic across a register-side reset");
    check_counters("traffic across a register-side reset");
  endtask

  // messages to one queue spaced 1 to 8 cycles apart, other queues in between
  task automatic test_spacing();
    logic [15:0] sids [GUESTS];
    int port_mode;
    bring_up();
    program_world();
    for (int g = 0; g < GUESTS; g++) begin
      sids[g] = 16'(40 + 9 * g);
      make_stream(sids[g], g);
    end
    for (int q = 0; q < 16; q++)
      add_key(sids[guest_of_queue(q)], 20'(2 * q), 6'(q));
    warm_keys(1'b0);
    for (port_mode = 0; port_mode < 3; port_mode++) begin
      for (int spacing = 1; spacing <= 8; spacing++) begin
        for (int i = 0; i < 32; i++) begin
          int key;
          key = (i % spacing) + (spacing > 4 ? 8 : 0);
          case (port_mode)
            0: send_key(0, key);
            1: send_key(1, key);
            default: send_key(i % 2, key);
          endcase
        end
        drain($sformatf("spacing %0d", spacing));
      end
      check_counters($sformatf("spacing, port mode %0d", port_mode));
    end

    // random spacing among three queues with gaps in the offer
    u_cmd.gap_percent = 30;
    u_prq.gap_percent = 50;
    for (int i = 0; i < 400; i++)
      send_key(draw(2), draw(3));
    drain("random spacing");
    u_cmd.gap_percent = 0;
    u_prq.gap_percent = 0;

    // the same with write back-pressure
    u_axi.aw_ready_percent = 70;
    u_axi.w_ready_percent = 70;
    for (int spacing = 1; spacing <= 4; spacing++)
      for (int i = 0; i < 64; i++)
        send_key(i % 2, i % spacing);
    drain("spacing with back-pressure");
    axi_defaults();
    check_counters("spacing");
  endtask

  // long and random back-pressure on the write address and data channels
  task automatic test_backpressure();
    int keys;
    logic [15:0] miss_sid;
    longint unsigned previous;
    bring_up();
    program_world();
    make_keys(16, 3, 40);
    keys = key_sid.size();
    warm_keys(1'b0);
    miss_sid = 16'd2500;
    make_stream(miss_sid, 1);
    set_fill(30, 20);

    // random
    u_axi.aw_ready_percent = 45;
    u_axi.w_ready_percent = 35;
    u_axi.b_latency = 1;
    u_axi.b_latency_spread = 30;
    for (int i = 0; i < 500; i++) begin
      if (i % 10 == 3) begin
        make_cd(miss_sid, 20'(2 * i), queue_of_guest(1));
        send(i % 2, miss_sid, 20'(2 * i));
      end else begin
        send_key(i % 2, draw(keys));
      end
      send_key((i + 1) % 2, draw(keys));
    end

    // queue register accesses share the stalled pipeline with the messages
    for (int i = 0; i < 16; i++) begin
      int k;
      logic [5:0] idle;
      k = draw(keys);
      idle = 6'(40 + i % 4);
      reg_check(queue_register(key_queue[k], REG_QCFG), "queue register under back-pressure");
      write_register(queue_register(idle, REG_QBASE_LO), 32'(draw64()));
      reg_check(queue_register(idle, REG_QBASE_LO), "queue register under back-pressure");
      reg_check(queue_register(key_queue[k], REG_QBASE_LO), "queue register under back-pressure");
    end
    drain("random back-pressure");
    check_counters("random back-pressure");

    // long stalls on each channel, out of step with each other
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent = 100;
    u_axi.aw_stall_every = 500;
    u_axi.aw_stall_length = 220;
    u_axi.w_stall_every = 730;
    u_axi.w_stall_length = 300;
    for (int i = 0; i < 600; i++)
      send_key(i % 2, draw(keys));
    drain("long stalls");
    check_counters("long stalls");
    axi_defaults();

    // wready held low for a long time: ingress must stop soon after
    u_axi.hold_w = 1'b1;
    for (int i = 0; i < 400; i++)
      send_key(i % 2, draw(keys));
    cycles(200);
    previous = accepted[0] + accepted[1];
    cycles(600);
    figure("stall_accepted_late", real'(accepted[0] + accepted[1] - previous));
    if (accepted[0] + accepted[1] != previous)
      fail($sformatf("%0d messages accepted in 600 cycles of a held axi_wready", accepted[0] + accepted[1] - previous));
    u_axi.hold_w = 1'b0;
    drain("held axi_wready");
    check_counters("back-pressure");
  endtask

  function automatic int sample_queue(int i);
    int samples [14] = '{0, 1, 2, 4, 8, 16, 32, 63, 62, 61, 59, 55, 47, 31};
    return samples[i];
  endfunction

  // the register port: every register, reset values, unmapped addresses
  task automatic test_registers();
    logic [31:0] data;
    bit err;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];
    bring_up();

    // reset values
    for (logic [11:0] a = 12'h000; a <= 12'h050; a += 12'h4) begin
      logic [31:0] value;
      logic [31:0] mask;
      if (model_register(a, value, mask))
        reg_expect(a, (a == REG_STATUS) ? 32'd1 : (a == REG_ID) ? ID_VALUE : (a == REG_CONFIG) ? value : 32'd0,
                   (a == REG_STATUS) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF, "reset value");
    end
    for (int i = 0; i < 14; i++)
      for (int r = 0; r < 7; r++)
        if (i % 4 == 0 || r == 2 || r == 3)
          reg_expect(queue_register(sample_queue(i), 12'h800 + 12'(4 * r)), 32'd0, 32'hFFFF_FFFF,
                     "queue reset value");

    // read-write fields, reserved bits read zero
    write_register(REG_CTRL, 32'hFFFF_FFFE);
    reg_check(REG_CTRL, "CTRL");
    write_register(REG_ST_BASE_LO, 32'hFFFF_FFFF);
    write_register(REG_ST_BASE_HI, 32'hFFFF_FFFF);
    reg_check(REG_ST_BASE_LO, "ST_BASE_LO");
    reg_check(REG_ST_BASE_HI, "ST_BASE_HI");
    write_register(REG_ST_BASE_LO, 32'h5A5A_A5A5);
    write_register(REG_ST_BASE_HI, 32'hA5A5_5A5A);
    reg_check(REG_ST_BASE_LO, "ST_BASE_LO");
    reg_check(REG_ST_BASE_HI, "ST_BASE_HI");
    write_register(REG_INV_SSID, 32'hFFFF_FFFF);
    reg_check(REG_INV_SSID, "INV_SSID");
    write_register(REG_INV, 32'hFFFF_FFF1);
    reg_check(REG_INV, "INV");
    write_register(REG_INV, 32'h1234_5672);
    reg_check(REG_INV, "INV");
    write_register(REG_INV_SSID, 32'h000A_5A5A);
    reg_check(REG_INV_SSID, "INV_SSID");
    write_register(REG_CTRL, 32'h0000_0001);
    reg_check(REG_CTRL, "CTRL");
    write_register(REG_CTRL, 32'h0000_0000);

    // read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_CONFIG, REG_ERR_LOG1, REG_ERR_COUNT, REG_MSG_COUNT, REG_WRITE_COUNT,
                  REG_DROP_COUNT, REG_FETCH_COUNT};
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'hFFFF_FFFF);
      reg_check(read_only[i], "read-only register after a write");
    end
    write_register(REG_ERR_LOG0, 32'hFFFF_FFFF);
    reg_check(REG_ERR_LOG0, "ERR_LOG0 after a write");

    // every queue keeps its own registers; these queues toggle each bit of the queue number
    for (int i = 0; i < 14; i++) begin
      int q;
      q = sample_queue(i);
      write_register(queue_register(q, REG_QBASE_LO), {6'(q), 6'(~q), 14'(q * 613), 6'h3F});
      write_register(queue_register(q, REG_QBASE_HI), {16'hFFFF, 4'(q), 6'(~q), 6'(q)});
      write_register(queue_register(q, REG_QCFG), {10'(q * 37), 6'(q), 8'hFF, 4'(q), 3'b111, 1'(q)});
      write_register(queue_register(q, REG_QCONS), {16'hFFFF, 10'(q * 11), 6'(q)});
    end
    for (int i = 0; i < 14; i++) begin
      int q;
      q = sample_queue(i);
      reg_check(queue_register(q, REG_QBASE_LO), "QBASE_LO");
      reg_check(queue_register(q, REG_QBASE_HI), "QBASE_HI");
      reg_check(queue_register(q, REG_QCFG), "QCFG");
      reg_check(queue_register(q, REG_QCONS), "QCONS");
    end
    for (int q = 0; q < QUEUES; q += 21) begin
      write_register(queue_register(q, REG_QPROD), 32'hFFFF_FFFF);
      write_register(queue_register(q, REG_QWIDX), 32'hFFFF_FFFF);
      write_register(queue_register(q, REG_QSTAT), 32'hFFFF_FFFF);
      reg_check(queue_register(q, REG_QPROD), "QPROD after a write");
      reg_check(queue_register(q, REG_QWIDX), "QWIDX after a write");
      reg_check(queue_register(q, REG_QSTAT), "QSTAT after a write");
    end

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h054, 12'h100, 12'h400, 12'h7FC, 12'h81C, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_access(1'b0, unmapped[i], 32'd0, data, err);
      if (!err || data !== 32'd0)
        fail($sformatf("read of unmapped %h gave %h, reg_err %b", unmapped[i], data, err));
      reg_access(1'b1, unmapped[i], 32'hFFFF_FFFF, data, err);
      if (!err)
        fail($sformatf("write to unmapped %h without reg_err", unmapped[i]));
    end
    reg_check(REG_CTRL, "CTRL after unmapped writes");
    reg_check(queue_register(0, REG_QCFG), "QCFG after unmapped writes");
    reg_check(queue_register(63, REG_QCFG), "QCFG after unmapped writes");

    // traffic on the values written
    write_register(REG_INV, 32'd0);
    for (int i = 0; i < 14; i++)
      write_register(queue_register(sample_queue(i), REG_QCONS), 32'd0);
    program_world();
    make_keys(8, 2, 40);
    warm_keys(1'b0);
    check_counters("registers");
  endtask

  // memory test from the register, then a functional check
  task automatic test_mbist();
    logic [31:0] data;
    logic [31:0] value;
    bit err;
    longint unsigned fetches;
    int polls;
    real start_ns;
    bit reset_seen;
    bring_up();
    program_world();
    make_keys(4, 2, 40);
    warm_keys(1'b0);

    // refused while enabled, and while not idle
    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
    if (!err)
      fail("MBIST started with CTRL.ENABLE set");
    reg_expect(REG_MBIST, 32'd0, 32'h0000_0007, "MBIST after a refused start");
    set_fill(300, 0);
    make_cd(key_sid[0], 20'd500, key_queue[0]);
    send(0, key_sid[0], 20'd500);
    wait_accepted(0, accepted[0] + 1, 200);
    set_enable(1'b0);
    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
    if (!err)
      fail("MBIST started with a message in the block");
    set_fill(10, 0);
    drain("before the memory test");

    // A core reset in the middle of a test leaves nothing behind for the next one. An INV write made during the
    // test waits for it, and the reset does not lose it. The last queue-state read before the test is of queue 60,
    // and the reset falls in the first element of queue state 1, which only writes.
    write_register(queue_register(60, REG_QCONS), 32'h0000_1234);
    reg_expect(queue_register(60, REG_QCONS), 32'h0000_1234, 32'h0000_FFFF, "QCONS before the memory test");
    mbist_window = 1'b1;
    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
    if (err)
      fail("MBIST refused with the block idle and disabled");
    reset_seen = 1'b0;
    fork
      begin
        write_register(REG_INV, 32'h5A5A_0000);
        if (!reset_seen)
          fail("an INV write made during the memory test was acknowledged before the test ended");
      end
      begin
        cycles(MBIST_QS1_CYCLE);
        core_reset_begin();
        reset_seen = 1'b1;
        cycles(8);
        core_reset_end();
        wait_init();
      end
    join
    capture_queue_state();
    reg_check(REG_INV, "INV written during a memory test that a core reset ended");
    reg_expect(REG_MBIST, 32'd0, 32'hF000_FFFF, "MBIST after a core reset during the test");
    program_st_base(48'h0012_3450_0000);

    // the test itself
    mbist_window = 1'b1;
    start_ns = $realtime;
    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
    $display("BENCH note: the MBIST start write took %0.1f ns", $realtime - start_ns);
    if (err)
      fail("MBIST refused with the block idle and disabled");
    u_board.reset_queues();
    reg_expect(REG_STATUS, 32'd2, 32'd2, "STATUS.MBIST_BUSY during the test");
    reg_expect(REG_MBIST, 32'd1, 32'h0000_0007, "MBIST.BUSY during the test");
    value = 32'hBEEF_0080;
    write_register(queue_register(5, REG_QBASE_LO), value);
    polls = 0;
    data = 32'd1;
    while (data[0] === 1'b1 && polls < 4000) begin
      read_register(REG_MBIST, data);
      polls++;
    end
    mbist_value = data;
    $display("BENCH memory test ended after %0d polls at %0t, MBIST %h", polls, $realtime, data);
    if (data[2:0] !== 3'b010 || data[27:16] !== 12'd0)
      fail($sformatf("MBIST reads %h at the end of the test, expected DONE without FAIL", data));
    reg_expect(REG_STATUS, 32'd1, 32'd3, "STATUS after the test");
    cycles(220);
    mbist_window = 1'b0;
    reg_check(queue_register(5, REG_QBASE_LO), "queue write made during the memory test");
    reg_check(queue_register(0, REG_QCFG), "queue state after the memory test");
    reg_check(queue_register(key_queue[0], REG_QWIDX), "queue state after the memory test");

    // the caches start empty again
    program_queues();
    set_enable(1'b1);
    fetches = u_fill.requests;
    for (int k = 0; k < key_sid.size(); k++)
      send_key(k % 2, k);
    drain("after the memory test");
    if (u_fill.requests - fetches < 64'(key_sid.size()))
      fail("keys hit in caches that the memory test overwrote");
    check_counters("after the memory test");
  endtask

  // capture mode and scan shift with the staggered clocks, then back to functional mode
  task automatic test_shift();
    real from_ns;
    real to_ns;
    int periods;
    bring_up();
    program_world();
    make_keys(4, 2, 40);
    warm_keys(1'b0);

    // capture mode first, then shift; the tester stops every clock while scan_en and test_mode change
    capture_st_tags();
    stop_clocks();
    reg_judge = 1'b0;
    #10;
    scan_en = 1'b1;
    #20;
    shift_clocks = 1'b1;
    periods = 300;
    from_ns = $realtime;
    for (int p = 0; p < periods; p++) begin
      scan_clk[0] = 1'b1;
      scan_clk[2] = 1'b0;
      #1.25;
      scan_in = 16'(draw64());
      #1.25;
      scan_clk[1] = 1'b1;
      scan_clk[3] = 1'b0;
      #2.5;
      scan_clk[0] = 1'b0;
      scan_clk[2] = 1'b1;
      #2.5;
      scan_clk[1] = 1'b0;
      scan_clk[3] = 1'b1;
      #2.5;
    end
    scan_clk[2] = 1'b0;
    #2.5;
    scan_clk[3] = 1'b0;
    #5.0;
    to_ns = $realtime;
    figure("shift_from_ns", from_ns);
    figure("shift_to_ns", to_ns);
    shift_clocks = 1'b0;
    scan_clk = 4'd0;
    #20;
    scan_en = 1'b0;
    #10;
    test_mode = 1'b0;
    #20;

    // a reset of both domains and a short functional check
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    tables.st_base = '0;
    enabled = 1'b0;
    #5;
    clk_run = 1'b1;
    reg_run = 1'b1;
    cycles(12);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset_end();
    wait_init();
    repeat (4) @(posedge reg_clk);
    program_world();
    warm_keys(1'b0);
    for (int i = 0; i < 200; i++)
      send_key(i % 2, draw(key_sid.size()));
    drain("after shift");
    check_counters("after shift");
  endtask
