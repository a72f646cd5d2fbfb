module gqr_tb_board (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  logic         write_seen,
  input  logic [5:0]   write_id,
  input  logic [47:0]  write_addr,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_strb,
  input  logic [63:0]  write_aw_cycle,
  input  logic         response_seen,
  input  logic [5:0]   response_id,
  input  logic [1:0]   response_code
);
  import gqr_tb_pkg::*;

  typedef struct {
    logic [127:0] data;
    longint unsigned accept_cycle;
  } entry_t;

  typedef struct {
    int cause;
    logic [5:0] queue;
    logic [15:0] sid;
    logic [19:0] ssid;
  } event_t;

  // loop bounds held in variables, so that the simulator keeps the loops and does not copy their bodies
  int queue_count = QUEUES;

  // queue state as software sees it
  logic [47:0] queue_base [QUEUES];
  logic [3:0] queue_log2size [QUEUES];
  logic [15:0] queue_vmid [QUEUES];
  bit queue_enable [QUEUES];
  logic [15:0] queue_widx [QUEUES];
  logic [15:0] queue_cons [QUEUES];
  logic [15:0] queue_prod [QUEUES];
  logic [15:0] queue_drops [QUEUES];
  bit queue_overflow [QUEUES];
  bit queue_touched [QUEUES];
  bit queue_stat_changed [QUEUES];
  bit queue_used [QUEUES];
  int queue_open [QUEUES];

  // expected writes, per queue and port, in acceptance order
  entry_t expected [QUEUES][2][$];

  // messages whose descriptor changed while they waited: either queue, in any place, or a drop where allowed
  typedef struct {
    logic [127:0] data;
    logic [5:0] first_queue;
    logic [5:0] second_queue;
    bit may_drop;
  } floating_t;
  floating_t floating [$];

  // counters
  logic [31:0] msg_count = '0;
  logic [31:0] write_count = '0;
  logic [31:0] drop_count = '0;
  logic [15:0] err_count = '0;
  event_t events [$];
  longint unsigned writes_seen = 0;

  // hit latency
  bit measure_latency = 1'b0;
  int max_latency = 0;
  longint unsigned latency_samples = 0;
  longint unsigned cycle = 0;

  // kept up to date every cycle, so that callers read a number and do not repeat the loops
  int waiting_unfull_now = 0;
  int open_now = 0;

  bit was_reset = 1'b0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR scoreboard at %0t: %s", $realtime, text);
  endfunction

  function automatic void reset_queues();
    for (int q = 0; q < queue_count; q++) begin
      queue_base[q] = '0;
      queue_log2size[q] = '0;
      queue_vmid[q] = '0;
      queue_enable[q] = 1'b0;
      queue_widx[q] = '0;
      queue_cons[q] = '0;
      queue_prod[q] = '0;
      queue_drops[q] = '0;
      queue_overflow[q] = 1'b0;
      queue_touched[q] = 1'b0;
      queue_stat_changed[q] = 1'b0;
      queue_used[q] = 1'b0;
      queue_open[q] = 0;
      expected[q][0].delete();
      expected[q][1].delete();
    end
    floating.delete();
  endfunction

  function automatic void reset_model();
    reset_queues();
    msg_count = '0;
    write_count = '0;
    drop_count = '0;
    err_count = '0;
    events.delete();
  endfunction

  initial
    reset_model();

  // queue programming
  function automatic void set_queue(int q, logic [47:0] base, logic [3:0] log2size, logic [15:0] vmid, bit enable);
    queue_base[q] = {base[47:6], 6'd0};
    queue_log2size[q] = log2size;
    queue_vmid[q] = vmid;
    queue_enable[q] = enable;
  endfunction

  function automatic void set_cons(int q, logic [15:0] value);
    queue_cons[q] = value;
  endfunction

  function automatic void clear_stat(int q);
    queue_drops[q] = '0;
    queue_overflow[q] = 1'b0;
    queue_stat_changed[q] = 1'b1;
  endfunction

  function automatic bit queue_full(int q);
    logic [15:0] used;
    used = queue_widx[q] - queue_cons[q];
    return 17'(used) >= (17'd1 << queue_log2size[q]);
  endfunction

  function automatic void add_event(int cause, logic [5:0] queue, logic [15:0] sid, logic [19:0] ssid);
    event_t item;
    item.cause = cause;
    item.queue = queue;
    item.sid = sid;
    item.ssid = ssid;
    events.push_back(item);
    if (err_count != 16'hFFFF)
      err_count = err_count + 1;
  endfunction

  function automatic void clear_events();
    events.delete();
  endfunction

  // one accepted message; cause is the descriptor outcome (0 when they are valid)
  function automatic void expect_message(int port, logic [127:0] data, longint unsigned accept_cycle,
                                         int cause, logic [5:0] queue, logic [15:0] vmid);
    entry_t entry;
    int final_cause;
    msg_count = msg_count + 1;
    final_cause = cause;
    if (final_cause == CAUSE_NONE && !queue_enable[queue])
      final_cause = CAUSE_DISABLED;
    else if (final_cause == CAUSE_NONE && queue_vmid[queue] != vmid)
      final_cause = CAUSE_VMID;
    if (final_cause != CAUSE_NONE) begin
      drop_count = drop_count + 1;
      add_event(final_cause, queue, data[15:0], data[35:16]);
    end else begin
      entry.data = data;
      entry.accept_cycle = accept_cycle;
      expected[queue][port].push_back(entry);
      queue_touched[queue] = 1'b1;
      queue_used[queue] = 1'b1;
    end
  endfunction

  function automatic bit float_message(logic [127:0] data, logic [5:0] second_queue, bit may_drop);
    floating_t item;
    for (int q = 0; q < queue_count; q++)
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < expected[q][p].size(); i++)
          if (expected[q][p][i].data == data) begin
            item.data = data;
            item.first_queue = 6'(q);
            item.second_queue = second_queue;
            item.may_drop = may_drop;
            floating.push_back(item);
            expected[q][p].delete(i);
            return 1'b1;
          end
    return 1'b0;
  endfunction

  function automatic int waiting();
    int count;
    count = 0;
    for (int q = 0; q < queue_count; q++)
      count += expected[q][0].size() + expected[q][1].size();
    return count;
  endfunction

  function automatic int waiting_unfull();
    int count;
    count = 0;
    for (int q = 0; q < queue_count; q++)
      if (!queue_full(q))
        count += expected[q][0].size() + expected[q][1].size();
    foreach (floating[i])
      if (!floating[i].may_drop)
        count++;
    return count;
  endfunction

  function automatic int open_writes();
    int count;
    count = 0;
    for (int q = 0; q < queue_count; q++)
      count += queue_open[q];
    return count;
  endfunction

  // after a drain: what is left over must have met a full queue
  function automatic void settle();
    foreach (floating[i]) begin
      if (floating[i].may_drop) begin
        drop_count = drop_count + 1;
        add_event(CAUSE_VMID, floating[i].second_queue, floating[i].data[15:0], floating[i].data[35:16]);
      end else begin
        fail($sformatf("message %h, whose CD changed while it waited, was never written", floating[i].data));
      end
    end
    floating.delete();
    for (int q = 0; q < queue_count; q++) begin
      int left;
      left = expected[q][0].size() + expected[q][1].size();
      if (left > 0) begin
        if (queue_full(q)) begin
          drop_count = drop_count + 32'(left);
          queue_drops[q] = (32'(queue_drops[q]) + left > 32'hFFFF) ? 16'hFFFF : queue_drops[q] + 16'(left);
          queue_overflow[q] = 1'b1;
          queue_stat_changed[q] = 1'b1;
        end else begin
          fail($sformatf("queue %0d: %0d messages never written, first %h", q, left,
                         expected[q][0].size() > 0 ? expected[q][0][0].data : expected[q][1][0].data));
        end
        expected[q][0].delete();
        expected[q][1].delete();
      end
    end
  endfunction

  function automatic void check_write(logic [5:0] q, logic [47:0] addr, logic [255:0] data, logic [31:0] strb,
                                      longint unsigned aw_cycle);
    logic [127:0] message;
    logic [47:0] slot;
    logic [47:0] want;
    int port;
    entry_t entry;
    message = addr[4] ? data[255:128] : data[127:0];
    port = -1;
    if (expected[q][0].size() > 0 && expected[q][0][0].data == message)
      port = 0;
    else if (expected[q][1].size() > 0 && expected[q][1][0].data == message)
      port = 1;
    if (port < 0) begin
      for (int i = 0; i < floating.size(); i++)
        if (floating[i].data == message && (floating[i].first_queue == q || floating[i].second_queue == q)) begin
          floating.delete(i);
          port = 2;
          break;
        end
    end
    if (port < 0) begin
      string where;
      where = "";
      for (int p = 0; p < queue_count; p++)
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < expected[p][s].size(); i++)
            if (expected[p][s][i].data == message)
              where = $sformatf(" (expected in queue %0d, port %0d, %0d behind the head)", p, s, i);
      fail($sformatf("queue %0d written out of order or unexpectedly at %h with %h%s, heads %h %h", q, addr, message,
                     where, expected[q][0].size() > 0 ? expected[q][0][0].data : 128'd0,
                     expected[q][1].size() > 0 ? expected[q][1][0].data : 128'd0));
      if (where != "") begin
        for (int p = 0; p < queue_count; p++)
          for (int s = 0; s < 2; s++)
            for (int i = 0; i < expected[p][s].size(); i++)
              if (expected[p][s][i].data == message) begin
                expected[p][s].delete(i);
                break;
              end
      end
    end else if (port < 2) begin
      entry = expected[q][port].pop_front();
      if (measure_latency) begin
        int latency;
        latency = int'(aw_cycle - entry.accept_cycle);
        latency_samples++;
        if (latency > max_latency)
          max_latency = latency;
      end
    end
    if (queue_full(q))
      fail($sformatf("queue %0d written while full (WIDX %0d, QCONS %0d)", q, queue_widx[q], queue_cons[q]));
    slot = 48'(queue_widx[q] & ((17'd1 << queue_log2size[q]) - 1));
    want = queue_base[q] + (slot << 4);
    if (addr !== want)
      fail($sformatf("queue %0d write at %h, expected %h (WIDX %0d)", q, addr, want, queue_widx[q]));
    queue_widx[q] = queue_widx[q] + 1;
    queue_touched[q] = 1'b1;
    queue_used[q] = 1'b1;
    queue_open[q]++;
    writes_seen++;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    waiting_unfull_now <= waiting_unfull();
    open_now <= open_writes();
    if (!rst_n) begin
      if (!was_reset)
        reset_model();
      was_reset <= 1'b1;
    end else begin
      was_reset <= 1'b0;
      if (judge && write_seen)
        check_write(write_id, write_addr, write_data, write_strb, write_aw_cycle);
      if (judge && response_seen) begin
        if (queue_open[response_id] == 0)
          fail($sformatf("write response for queue %0d with no write open", response_id));
        else
          queue_open[response_id]--;
        queue_prod[response_id] = queue_prod[response_id] + 1;
        write_count = write_count + 1;
        if (response_code != 2'b00)
          add_event(CAUSE_WRITE_ERROR, response_id, 16'd0, 20'd0);
      end
    end
  end
endmodule
