  // shadows of the registers that the expected outcome needs
  logic [31:0] inv_value = '0;
  logic [31:0] inv_ssid_value = '0;
  logic [31:0] mbist_value = '0;

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // register port
  function automatic void note_register_write(logic [11:0] address, logic [31:0] data);
    int q;
    if (address >= 12'h800) begin
      q = int'((address - 12'h800) >> 5);
      case (address[4:0])
        5'h00: u_board.queue_base[q][31:6] = data[31:6];
        5'h04: u_board.queue_base[q][47:32] = data[15:0];
        5'h08: begin
          u_board.queue_enable[q] = data[0];
          u_board.queue_log2size[q] = data[7:4];
          u_board.queue_vmid[q] = data[31:16];
        end
        5'h10: u_board.set_cons(q, data[15:0]);
        5'h14: if (data[16]) u_board.clear_stat(q);
        default: ;
      endcase
    end else begin
      case (address)
        REG_CTRL: begin
          enabled = data[0];
          secure = data[1];
        end
        REG_ST_BASE_LO: tables.st_base[31:4] = data[31:4];
        REG_ST_BASE_HI: tables.st_base[47:32] = data[15:0];
        REG_INV: inv_value = data & 32'hFFFF_0003;
        REG_INV_SSID: inv_ssid_value = data & 32'h000F_FFFF;
        REG_ERR_LOG0: u_board.clear_events();
        default: ;
      endcase
    end
  endfunction

  // the value that a read must return, and which bits of it are known
  function automatic bit model_register(logic [11:0] address, output logic [31:0] value, output logic [31:0] mask);
    int q;
    value = '0;
    mask = 32'hFFFF_FFFF;
    if (address >= 12'h800) begin
      q = int'((address - 12'h800) >> 5);
      case (address[4:0])
        5'h00: value = {u_board.queue_base[q][31:6], 6'd0};
        5'h04: value = {16'd0, u_board.queue_base[q][47:32]};
        5'h08: value = {u_board.queue_vmid[q], 8'd0, u_board.queue_log2size[q], 3'd0, u_board.queue_enable[q]};
        5'h0C: value = {16'd0, u_board.queue_prod[q]};
        5'h10: value = {16'd0, u_board.queue_cons[q]};
        5'h14: value = {15'd0, u_board.queue_overflow[q], u_board.queue_drops[q]};
        5'h18: value = {16'd0, u_board.queue_widx[q]};
        default: return 1'b0;
      endcase
      return 1'b1;
    end
    case (address)
      REG_ID: value = ID_VALUE;
      REG_CTRL: value = {30'd0, secure, enabled};
      REG_STATUS: begin
        value = 32'd1;
        mask = 32'hFFFF_FFFD;
      end
      REG_CONFIG: value = {16'd0, 8'(STAGING_SLOTS), 3'd0, 5'(MISS_ENTRIES)};
      REG_ST_BASE_LO: value = {tables.st_base[31:4], 4'd0};
      REG_ST_BASE_HI: value = {16'd0, tables.st_base[47:32]};
      REG_INV: value = inv_value;
      REG_INV_SSID: value = inv_ssid_value;
      REG_ERR_LOG0: begin
        value = {30'd0, u_board.events.size() > 1, u_board.events.size() > 0};
        mask = 32'h0000_C00F;
      end
      REG_ERR_LOG1: mask = 32'hFFF0_0000;
      REG_ERR_COUNT: value = {16'd0, u_board.err_count};
      REG_MSG_COUNT: value = u_board.msg_count;
      REG_WRITE_COUNT: value = u_board.write_count;
      REG_DROP_COUNT: value = u_board.drop_count;
      REG_FETCH_COUNT: value = 32'(u_fill.requests);
      REG_MBIST: begin
        value = mbist_value;
        mask = 32'hF000_FFF8;
      end
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // register accesses run in one process, so that every call site stays small
  localparam int JOB_ACCESS = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_READ = 2;
  localparam int JOB_EXPECT = 3;
  localparam int JOB_CHECK = 4;

  bit job_pending = 1'b0;
  int job_kind = 0;
  bit job_write = 1'b0;
  logic [11:0] job_address = '0;
  logic [31:0] job_wdata = '0;
  logic [31:0] job_expected = '0;
  logic [31:0] job_mask = '0;
  string job_what = "";
  logic [31:0] job_rdata = '0;
  bit job_err = 1'b0;

  initial begin
    forever begin
      wait (job_pending);
      run_register_job();
      job_pending = 1'b0;
    end
  end

  task automatic run_register_job();
    logic [31:0] value;
    logic [31:0] mask;
    bit changing;
    changing = job_kind == JOB_WRITE && job_address == REG_CTRL && job_wdata[1] != secure;
    if (changing)
      secure_changing = 1'b1;
    u_reg.access(job_write, job_address, job_wdata, job_rdata, job_err);
    if (changing)
      secure_changing = 1'b0;
    if (u_reg.aborted)
      return;
    case (job_kind)
      JOB_WRITE: begin
        if (job_err)
          fail($sformatf("reg_err on a write of %h to %h", job_wdata, job_address));
        note_register_write(job_address, job_wdata);
      end
      JOB_READ: begin
        if (job_err)
          fail($sformatf("reg_err on a read of %h", job_address));
      end
      JOB_EXPECT, JOB_CHECK: begin
        value = job_expected;
        mask = job_mask;
        // The model is called in a statement of its own: the simulator may evaluate both operands of a logical
        // and, and the model's outputs would then replace the expectation of a plain expect job.
        if (job_kind == JOB_CHECK) begin
          if (!model_register(job_address, value, mask))
            fail($sformatf("no model of register %h", job_address));
        end
        if (job_err)
          fail($sformatf("%s: reg_err on a read of %h", job_what, job_address));
        else if ((job_rdata & mask) !== (value & mask))
          fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", job_what, job_address, job_rdata, value,
                         mask));
      end
      default: ;
    endcase
  endtask

  task automatic register_job(int kind, bit write, logic [11:0] address, logic [31:0] wdata, logic [31:0] expected,
                              logic [31:0] mask, string what);
    job_kind = kind;
    job_write = write;
    job_address = address;
    job_wdata = wdata;
    job_expected = expected;
    job_mask = mask;
    job_what = what;
    job_pending = 1'b1;
    wait (!job_pending);
  endtask

  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit err);
    register_job(JOB_ACCESS, write, address, wdata, 32'd0, 32'd0, "");
    rdata = job_rdata;
    err = job_err;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    register_job(JOB_WRITE, 1'b1, address, data, 32'd0, 32'd0, "");
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    register_job(JOB_READ, 1'b0, address, 32'd0, 32'd0, 32'd0, "");
    data = job_rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    register_job(JOB_EXPECT, 1'b0, address, 32'd0, expected, mask, what);
  endtask

  // a read checked against the model
  task automatic reg_check(logic [11:0] address, string what);
    register_job(JOB_CHECK, 1'b0, address, 32'd0, 32'd0, 32'd0, what);
  endtask

  // drains and register checks also run in a process of their own
  localparam int SERVICE_DRAIN = 0;
  localparam int SERVICE_COUNTERS = 1;
  localparam int SERVICE_LOG = 2;

  bit service_pending = 1'b0;
  int service_kind = 0;
  string service_what = "";

  initial begin
    forever begin
      wait (service_pending);
      case (service_kind)
        SERVICE_DRAIN: run_drain(service_what);
        SERVICE_COUNTERS: run_check_counters(service_what);
        default: run_check_log(service_what);
      endcase
      service_pending = 1'b0;
    end
  end

  task automatic service(int kind, string what);
    service_kind = kind;
    service_what = what;
    service_pending = 1'b1;
    wait (!service_pending);
  endtask

  task automatic drain(string what);
    service(SERVICE_DRAIN, what);
  endtask

  task automatic check_counters(string what);
    service(SERVICE_COUNTERS, what);
  endtask

  task automatic check_log(string what);
    service(SERVICE_LOG, what);
  endtask

  // the error log holds one of the errors seen since it was cleared
  task automatic run_check_log(string what);
    logic [31:0] log0;
    logic [31:0] log1;
    bit found;
    read_register(REG_ERR_LOG0, log0);
    log1 = '0;
    if (u_board.events.size() > 0)
      read_register(REG_ERR_LOG1, log1);
    if (u_board.events.size() == 0) begin
      if (log0[1:0] !== 2'b00)
        fail($sformatf("%s: ERR_LOG0 %h with no error expected", what, log0));
      return;
    end
    if (log0[0] !== 1'b1 || log0[1] !== (u_board.events.size() > 1))
      fail($sformatf("%s: ERR_LOG0 %h, expected VALID with %0d errors", what, log0, u_board.events.size()));
    found = 1'b0;
    for (int i = 0; i < u_board.events.size(); i++) begin
      bit match;
      int cause;
      cause = u_board.events[i].cause;
      match = int'(log0[7:4]) == cause;
      if (cause == CAUSE_VMID || cause == CAUSE_DISABLED || cause == CAUSE_WRITE_ERROR || cause == CAUSE_STRAY)
        match = match && log0[13:8] == u_board.events[i].queue;
      if (cause >= CAUSE_ST_INVALID && cause <= CAUSE_DISABLED)
        match = match && log0[31:16] == u_board.events[i].sid;
      if (cause >= CAUSE_CD_INVALID && cause <= CAUSE_DISABLED)
        match = match && log1[19:0] == u_board.events[i].ssid;
      if (match)
        found = 1'b1;
      if (u_board.events.size() == 1 && !match)
        fail($sformatf("%s: ERR_LOG0 %h ERR_LOG1 %h, expected cause %0d queue %0d SID %h SSID %h", what, log0, log1,
                       cause, u_board.events[i].queue, u_board.events[i].sid, u_board.events[i].ssid));
    end
    if (!found && u_board.events.size() > 1)
      fail($sformatf("%s: ERR_LOG0 %h ERR_LOG1 %h matches none of the %0d errors", what, log0, log1,
                     u_board.events.size()));
  endtask

  task automatic clear_log();
    write_register(REG_ERR_LOG0, 32'hFFFF_FFFF);
  endtask

  // counters, the error log and every queue that traffic touched
  task automatic run_check_counters(string what);
    reg_check(REG_MSG_COUNT, what);
    reg_check(REG_WRITE_COUNT, what);
    reg_check(REG_DROP_COUNT, what);
    reg_check(REG_FETCH_COUNT, what);
    reg_check(REG_ERR_COUNT, what);
    run_check_log(what);
    // only the queues written since the last check, and QSTAT where drops changed it
    for (int q = 0; q < queue_count; q++) begin
      if (u_board.queue_touched[q]) begin
        reg_check(queue_register(q, REG_QPROD), what);
        reg_check(queue_register(q, REG_QWIDX), what);
        u_board.queue_touched[q] = 1'b0;
      end
      if (u_board.queue_stat_changed[q]) begin
        reg_check(queue_register(q, REG_QSTAT), what);
        u_board.queue_stat_changed[q] = 1'b0;
      end
    end
  endtask

  // resets
  task automatic core_reset_begin();
    @(negedge clk_raw);
    rst_n = 1'b0;
    tables.st_base = '0;
    enabled = 1'b0;
    secure = 1'b0;
    inv_value = '0;
    inv_ssid_value = '0;
    mbist_value = '0;
  endtask

  task automatic core_reset_end();
    @(negedge clk_raw);
    rst_n = 1'b1;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    @(posedge clk);
    while (core_initializing && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (core_initializing)
      fail("the core never left initialization");
  endtask

  task automatic core_reset(int low_cycles);
    core_reset_begin();
    cycles(low_cycles);
    core_reset_end();
    wait_init();
  endtask

  task automatic reg_reset(int low_cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (low_cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // both resets from the start of a run
  task automatic bring_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    make_guests();
    cycles(12);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    core_reset_end();
    wait_init();
    repeat (4) @(posedge reg_clk);
  endtask

  // programming
  task automatic program_st_base(logic [47:0] base);
    write_register(REG_ST_BASE_LO, {base[31:4], 4'd0});
    write_register(REG_ST_BASE_HI, {16'd0, base[47:32]});
  endtask

  task automatic program_queue(int q, logic [47:0] base, logic [3:0] log2size, logic [15:0] vmid, bit enable);
    write_register(queue_register(q, REG_QBASE_LO), {base[31:6], 6'd0});
    if (u_board.queue_base[q][47:32] != base[47:32])
      write_register(queue_register(q, REG_QBASE_HI), {16'd0, base[47:32]});
    write_register(queue_register(q, REG_QCFG), {vmid, 8'd0, log2size, 3'd0, enable});
  endtask

  // traffic uses queues 0 to 15, two for each guest, unless a test programs more
  task automatic program_queues();
    for (int q = 0; q < queue_count / 4; q++)
      program_queue(q, queue_base(q), 4'd15, guest_vmid[guest_of_queue(q)], 1'b1);
  endtask

  // SECURE is written with its own value, which every write of CTRL may do
  task automatic set_enable(bit value);
    write_register(REG_CTRL, {30'd0, secure, value});
  endtask

  // the standard set-up: tables, every queue and ingress open
  task automatic program_world();
    program_st_base(48'h0012_3450_0000);
    program_queues();
    set_enable(1'b1);
  endtask

  // wait until every message has been written or dropped and the block is idle
  task automatic run_drain(string what);
    int waited;
    int limit;
    logic [31:0] status;
    limit = 200000;
    waited = 0;
    while ((u_cmd.backlog() > 0 || u_prq.backlog() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%s: ingress took no message for %0d cycles (backlog %0d %0d)", what, limit,
                     u_cmd.backlog(), u_prq.backlog()));
    waited = 0;
    while ((u_board.waiting_unfull_now > 0 || u_board.open_now > 0 || u_fill.outstanding > 0) && waited < 20000)
    begin
      @(posedge clk);
      waited++;
    end
    cycles(16);
    status = '0;
    for (int i = 0; i < 200 && status[0] !== 1'b1; i++)
      read_register(REG_STATUS, status);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: STATUS.IDLE never rose (%0d messages, %0d writes and %0d fetches open)", what,
                     u_board.waiting_unfull_now, u_board.open_now, u_fill.outstanding));
    u_board.settle();
    if (u_board.open_now > 0)
      fail($sformatf("%s: idle with %0d write responses missing", what, u_board.open_now));
  endtask

  // warm the caches with every key; with check set a second pass must hit throughout
  task automatic warm_keys(bit check);
    longint unsigned fetches;
    for (int k = 0; k < key_sid.size(); k++)
      send_key(k % 2, k);
    drain("warm-up");
    if (!check)
      return;
    fetches = u_fill.requests;
    for (int k = 0; k < key_sid.size(); k++)
      send_key((k + 1) % 2, k);
    drain("warm-up check");
    if (u_fill.requests != fetches)
      fail($sformatf("%0d fetches in the second warm-up pass: the keys do not all fit the caches",
                     u_fill.requests - fetches));
  endtask

  // one message at a time, each after the previous has been written
  task automatic send_alone(int port, logic [15:0] sid, logic [19:0] ssid);
    longint unsigned previous;
    int waited;
    previous = u_board.writes_seen;
    send(port, sid, ssid);
    waited = 0;
    while (u_board.writes_seen == previous && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    cycles(8);
  endtask

  task automatic wait_written(longint unsigned count, int limit);
    int waited;
    waited = 0;
    while (u_board.writes_seen < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // the invalidation command as one register write, with its SSID first
  task automatic invalidate(int kind, logic [15:0] sid_or_vmid, logic [19:0] ssid);
    write_register(REG_INV_SSID, {12'd0, ssid});
    write_register(REG_INV, {sid_or_vmid, 14'd0, 2'(kind)});
  endtask

  task automatic set_fill(int latency, int spread);
    u_fill.latency = latency;
    u_fill.latency_spread = spread;
  endtask

  task automatic axi_defaults();
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent = 100;
    u_axi.aw_stall_every = 0;
    u_axi.w_stall_every = 0;
    u_axi.hold_w = 1'b0;
    u_axi.hold_b = 1'b0;
    u_axi.b_latency = 2;
    u_axi.b_latency_spread = 0;
    u_axi.error_percent = 0;
  endtask
