  // CTRL.SECURE and the protection bits of the write address channel
  logic [15:0] secure_sid [$];
  logic [19:0] secure_ssid [$];

  task automatic test_secure();
    bring_up();
    secure_steps();
  endtask

  // two keys of a stream of each guest, each on a line of its own
  function automatic void make_secure_keys();
    if (secure_sid.size() > 0)
      return;
    for (int g = 0; g < GUESTS; g++) begin
      logic [15:0] sid;
      sid = 16'(16'h3100 + 16 * g);
      make_stream(sid, g);
      for (int k = 0; k < 2; k++) begin
        make_cd(sid, 20'(2 + 2 * k), queue_of_guest(g));
        secure_sid.push_back(sid);
        secure_ssid.push_back(20'(2 + 2 * k));
      end
    end
  endfunction

  function automatic void send_secure_keys(int count);
    for (int i = 0; i < count; i++)
      send(i % 2, secure_sid[i % secure_sid.size()], secure_ssid[i % secure_sid.size()]);
  endfunction

  function automatic longint unsigned writes_at_secure(bit value);
    return value ? u_axi.aw_secure : u_axi.aw_non_secure;
  endfunction

  function automatic void check_awprot(string what);
    if (axi_awprot !== {1'b0, !secure, 1'b0})
      fail($sformatf("%s: axi_awprot %b with CTRL.SECURE %0d", what, axi_awprot, secure));
  endfunction

  // every write of the traffic carries the protection that SECURE gives
  task automatic secure_traffic(int count, string what);
    longint unsigned first;
    longint unsigned written;
    first = writes_at_secure(secure);
    written = u_board.writes_seen;
    send_secure_keys(count);
    drain(what);
    if (u_board.writes_seen == written)
      fail($sformatf("%s: no write", what));
    else if (writes_at_secure(secure) - first != u_board.writes_seen - written)
      fail($sformatf("%s: %0d of %0d writes with axi_awprot %b", what, writes_at_secure(secure) - first,
                     u_board.writes_seen - written, {1'b0, !secure, 1'b0}));
    check_counters(what);
  endtask

  // a write of CTRL = {SECURE, ENABLE}; ENABLE is taken whether or not the write is refused
  task automatic ctrl_write(logic [1:0] value, bit refused, string what);
    logic [31:0] data;
    bit err;
    secure_changing = !refused && value[1] != secure;
    reg_access(1'b1, REG_CTRL, {30'd0, value}, data, err);
    secure_changing = 1'b0;
    if (err != refused)
      fail($sformatf("%s: CTRL write of %b answered %s reg_err", what, value, err ? "with" : "without"));
    enabled = value[0];
    if (!refused)
      secure = value[1];
    reg_check(REG_CTRL, what);
    check_awprot(what);
  endtask

  task automatic wait_idle(string what);
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < 200 && status[0] !== 1'b1; i++)
      read_register(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.IDLE never rose", what));
  endtask

  task automatic wait_awvalid_held(int limit, string what);
    int waited;
    waited = 0;
    while (axi_awvalid !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (axi_awvalid !== 1'b1)
      fail($sformatf("%s: no write address offered", what));
  endtask

  task automatic secure_steps();
    logic [31:0] data;
    bit err;
    longint unsigned written;
    longint unsigned addresses;

    // reset values
    axi_defaults();
    core_reset(8);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_check(REG_CTRL, "CTRL after a core reset");
    check_awprot("after a core reset");
    set_fill(10, 0);
    program_world();
    make_secure_keys();
    secure_traffic(64, "SECURE 0 after a core reset");

    // while enabled a new SECURE is refused and ENABLE is still written
    ctrl_write(2'b11, 1'b1, "SECURE set while enabled");
    ctrl_write(2'b01, 1'b0, "SECURE kept while enabled");
    written = u_board.writes_seen;
    send_secure_keys(96);
    wait_written(written + 4, 400);
    ctrl_write(2'b11, 1'b1, "SECURE set while enabled in mid-traffic");
    drain("traffic across a refused SECURE");
    ctrl_write(2'b10, 1'b1, "ENABLE cleared and SECURE set in one write");
    wait_idle("after the block was disabled");
    ctrl_write(2'b10, 1'b0, "SECURE set while disabled and idle");
    ctrl_write(2'b11, 1'b0, "ENABLE set with SECURE kept");
    u_axi.aw_ready_percent = 40;
    secure_traffic(64, "SECURE 1 with write address back-pressure");
    axi_defaults();
    ctrl_write(2'b01, 1'b1, "SECURE cleared while enabled");

    // ENABLE just cleared, a write address waiting on axi_awready and STATUS.IDLE still 0
    u_axi.aw_ready_percent = 0;
    addresses = u_axi.aw_count;
    send_secure_keys(8);
    wait_awvalid_held(200, "SECURE change with writes in flight");
    cycles(20);
    ctrl_write(2'b10, 1'b0, "ENABLE cleared with writes in flight");
    reg_expect(REG_STATUS, 32'd0, 32'd1, "STATUS.IDLE with writes in flight");
    ctrl_write(2'b00, 1'b1, "SECURE cleared with writes in flight");
    if (axi_awvalid !== 1'b1 || u_axi.aw_count != addresses)
      fail("the write address no longer waits after the refused SECURE change");
    reg_expect(REG_STATUS, 32'd0, 32'd1, "STATUS.IDLE after the refused SECURE change");
    u_axi.aw_ready_percent = 100;
    drain("writes held across a refused SECURE change");
    check_counters("writes held across a refused SECURE change");

    // from ENABLE 0 and idle one write takes SECURE 0 and ENABLE 1
    ctrl_write(2'b01, 1'b0, "ENABLE set and SECURE cleared in one write");
    secure_traffic(48, "SECURE 0 again");

    // refused during a memory test
    set_enable(1'b0);
    drain("before the memory test");
    ctrl_write(2'b10, 1'b0, "SECURE set before the memory test");
    mbist_window = 1'b1;
    reg_access(1'b1, REG_MBIST, 32'd1, data, err);
    if (err)
      fail("MBIST refused with the block idle and disabled");
    u_board.reset_queues();
    reg_expect(REG_STATUS, 32'd2, 32'd2, "STATUS.MBIST_BUSY before the SECURE change");
    ctrl_write(2'b00, 1'b1, "SECURE cleared during a memory test");
    ctrl_write(2'b10, 1'b0, "SECURE kept during a memory test");
    reg_expect(REG_STATUS, 32'd2, 32'd2, "STATUS.MBIST_BUSY after the SECURE change");

    // a core reset ends the test and clears SECURE
    core_reset(8);
    mbist_window = 1'b0;
    reg_check(REG_CTRL, "CTRL after a core reset during a memory test");
    reg_expect(REG_MBIST, 32'd0, 32'hF000_FFFF, "MBIST after a core reset during the test");
    check_awprot("after a core reset during a memory test");

    // both bits in one write, then a core reset in mid-traffic with SECURE 1
    program_st_base(48'h0012_3450_0000);
    program_queues();
    ctrl_write(2'b11, 1'b0, "ENABLE and SECURE set in one write");
    secure_traffic(48, "SECURE 1 after a core reset");
    u_axi.aw_ready_percent = 50;
    written = u_board.writes_seen;
    send_secure_keys(160);
    wait_written(written + 16, 1000);
    wait_awvalid_held(200, "core reset with SECURE 1");
    core_reset(8);
    axi_defaults();
    reg_check(REG_CTRL, "CTRL after a core reset in mid-traffic with SECURE 1");
    check_awprot("after a core reset in mid-traffic with SECURE 1");
    program_world();
    secure_traffic(48, "SECURE 0 after a core reset in mid-traffic");

    // a register-side reset leaves SECURE as it is
    set_enable(1'b0);
    drain("before the register-side reset");
    ctrl_write(2'b10, 1'b0, "SECURE set before a register-side reset");
    reg_reset(4);
    reg_check(REG_CTRL, "CTRL after a register-side reset");
    check_awprot("after a register-side reset");
    set_enable(1'b1);
    secure_traffic(32, "SECURE 1 after a register-side reset");
  endtask
