  // the tables live in the package's object, so that each call here stays a call

  logic [15:0] guest_vmid [GUESTS];
  logic [35:0] guest_s2base [GUESTS];

  // keys of the hit workload
  logic [15:0] key_sid [$];
  logic [19:0] key_ssid [$];
  logic [5:0] key_queue [$];

  function automatic void make_guests();
    tables.random_state = next_random(seed ^ 64'h7777);
    for (int g = 0; g < GUESTS; g++) begin
      guest_vmid[g] = tables.guest_vmid[g];
      guest_s2base[g] = tables.guest_s2base[g];
    end
  endfunction

  function automatic logic [47:0] st_address(logic [15:0] sid);
    return tables.st_address(sid);
  endfunction

  function automatic logic [127:0] st_entry(logic [15:0] sid);
    return tables.st_entry(sid);
  endfunction

  function automatic logic [47:0] ipa_of(logic [127:0] st, logic [19:0] ssid);
    return tables.ipa_of(st, ssid);
  endfunction

  function automatic logic [47:0] s2_address(logic [127:0] st, logic [47:0] ipa);
    return tables.s2_address(st, ipa);
  endfunction

  function automatic void set_st(logic [15:0] sid, bit valid, logic [15:0] vmid, logic [35:0] s2base,
                                 logic [43:0] cdptr);
    tables.set_st(sid, valid, vmid, s2base, cdptr);
  endfunction

  function automatic void set_s2(logic [47:0] address, bit valid, logic [35:0] ppn);
    tables.set_s2(address, valid, ppn);
  endfunction

  function automatic void set_cd(logic [47:0] address, bit valid, logic [5:0] queue);
    tables.set_cd(address, valid, queue);
  endfunction

  function automatic logic [35:0] new_physical_page();
    return tables.new_physical_page();
  endfunction

  function automatic int guest_of_queue(int q);
    return q % GUESTS;
  endfunction

  function automatic logic [47:0] queue_base(int q);
    return tables.queue_base(q);
  endfunction

  function automatic void make_stream(logic [15:0] sid, int g);
    tables.make_stream(sid, g);
  endfunction

  function automatic logic [47:0] cd_address(logic [15:0] sid, logic [19:0] ssid);
    return tables.cd_address(sid, ssid);
  endfunction

  function automatic void make_cd(logic [15:0] sid, logic [19:0] ssid, logic [5:0] queue);
    tables.make_cd(sid, ssid, queue);
  endfunction

  function automatic int guest_of_sid(logic [15:0] sid);
    return tables.guest_of_sid(sid);
  endfunction

  function automatic void add_key(logic [15:0] sid, logic [19:0] ssid, logic [5:0] queue);
    tables.make_cd(sid, ssid, queue);
    key_sid.push_back(sid);
    key_ssid.push_back(ssid);
    key_queue.push_back(queue);
  endfunction

  // a queue of guest g among the queues that program_queues sets up
  function automatic logic [5:0] queue_of_guest(int g);
    return 6'(g + GUESTS * draw(QUEUES / GUESTS / 4));
  endfunction

  // outcomes that a response used for another request gives, by the message's {SSID, SID}
  outcome_t stale_route [logic [35:0]];

  function automatic void predict(int port, logic [127:0] data);
    int cause;
    logic [5:0] queue;
    logic [15:0] vmid;
    if (stale_route.exists(data[35:0])) begin
      cause = int'(stale_route[data[35:0]].cause);
      queue = stale_route[data[35:0]].queue;
      vmid = stale_route[data[35:0]].vmid;
    end else begin
      tables.predict(data, cause, queue, vmid);
    end
    u_board.expect_message(port, data, cycle, cause, queue, vmid);
  endfunction

  function automatic logic [127:0] make_message(logic [15:0] sid, logic [19:0] ssid);
    return tables.make_message(sid, ssid);
  endfunction

  function automatic void send(int port, logic [15:0] sid, logic [19:0] ssid);
    if (port == 0)
      u_cmd.push(tables.make_message(sid, ssid));
    else
      u_prq.push(tables.make_message(sid, ssid));
  endfunction

  function automatic void send_key(int port, int key);
    send(port, key_sid[key], key_ssid[key]);
  endfunction

  // a set of hit keys: streams spread over the guests, a few CDs each, each CD on a line of its own
  function automatic void make_keys(int streams, int per_stream, int first_sid);
    for (int s = 0; s < streams; s++) begin
      logic [15:0] sid;
      int g;
      sid = 16'(first_sid + s * 7 + draw(5));
      g = s % GUESTS;
      make_stream(sid, g);
      for (int k = 0; k < per_stream; k++)
        add_key(sid, 20'(2 * ((k * 37 + s * 11) % 128)), queue_of_guest(g));
    end
  endfunction
