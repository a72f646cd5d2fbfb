module gqr_miss_tracker #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         clk_records_high,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         initialized,

  input  logic [15:0]  s5_sid,
  input  logic [19:0]  s5_ssid,
  input  logic         s6_valid,
  input  logic         s6_msg,
  input  logic         s6_probe,
  input  logic         s6_qreg,
  input  logic         s6_fill_write,
  input  logic         s6_use_cd,
  input  logic [15:0]  s6_sid,
  input  logic [19:0]  s6_ssid,
  input  logic [6:0]   s6_slot,
  input  logic [4:0]   s6_walker,
  input  logic         st_hit,
  input  logic [15:0]  st_vmid,
  input  logic [35:0]  st_s2base,
  input  logic [43:0]  st_cdptr,
  input  logic         cd_hit,
  input  logic [5:0]   cd_queue,

  output logic         replay_go,
  output logic         p7_valid,
  output logic [1:0]   p7_kind,
  output logic [6:0]   p7_slot,
  output logic [5:0]   p7_queue,
  output logic [15:0]  p7_vmid,
  output logic [15:0]  p7_sid,
  output logic [19:0]  p7_ssid,
  output logic         p7_write,
  output logic [4:2]   p7_offset,
  output logic [31:0]  p7_wdata,

  output logic         drop_valid,
  output logic [6:0]   drop_slot,
  output logic [2:0]   drop_cause,
  output logic [15:0]  drop_sid,
  output logic [19:0]  drop_ssid,

  output logic [6:0]   key_slot_a,
  input  logic [15:0]  key_sid_a,
  input  logic [19:0]  key_ssid_a,
  output logic [6:0]   key_slot_b,
  input  logic [15:0]  key_sid_b,
  input  logic [19:0]  key_ssid_b,

  output logic         fill_op_valid,
  output logic         fill_op_write,
  output logic         fill_op_use_st,
  output logic         fill_op_use_cd,
  output logic [15:0]  fill_op_sid,
  output logic [19:0]  fill_op_ssid,
  output logic [4:0]   fill_op_walker,
  input  logic         fill_op_take,
  output logic         probe_valid,
  output logic [15:0]  probe_sid,
  output logic [19:0]  probe_ssid,
  output logic [4:0]   probe_walker,
  input  logic         probe_take,
  output logic [95:0]  install_st_data,
  output logic [57:0]  install_cd_data,

  output logic         s2_op_valid,
  output logic         s2_op_fill,
  output logic [4:0]   s2_op_walker,
  output logic [15:0]  s2_op_vmid,
  output logic [35:0]  s2_op_page,
  output logic [35:0]  s2_op_ppn,
  input  logic         s2_result_valid,
  input  logic [4:0]   s2_result_walker,
  input  logic         s2_result_hit,
  input  logic [35:0]  s2_result_ppn,
  input  logic [15:0]  s2_result_vmid,
  input  logic [35:0]  s2_result_page,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [47:5]  fill_req_addr,
  output logic [4:0]   fill_req_id,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [4:0]   fill_rsp_id,
  input  logic [255:0] fill_rsp_data,
  input  logic         fill_rsp_err,
  input  logic [47:4]  st_base,
  output logic         fetch_issued,
  output logic         fill_stray,
  output logic [4:0]   fill_stray_id,

  input  logic         ingress_idle,
  output logic         front_idle
);

  localparam int RECORDS = 128;
  localparam int RECORDS_LOW = 48;
  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] READY = 2'd1;
  localparam logic [1:0] NEED = 2'd2;
  localparam logic [1:0] DROP = 2'd3;
  localparam logic [1:0] KIND_MSG = 2'd0;
  localparam logic [1:0] KIND_QREG = 2'd1;

  logic advance;
  logic act6;
  logic msg6;

  // stage 6 acts only in a cycle in which the front advances
  assign advance = !stall && !replay_go;
  assign act6 = advance && s6_valid;
  assign msg6 = act6 && s6_msg;

  // walkers
  logic       allocate_allowed;
  logic       miss_joined;
  logic [4:0] miss_walker;
  logic       resolve_valid;
  logic [15:0] resolve_sid;
  logic [19:0] resolve_ssid;
  logic       resolve_joined;
  logic [4:0] resolve_walker;
  logic       complete_valid;
  logic [4:0] complete_walker;
  logic       complete_failed;
  logic [2:0] complete_cause;
  logic [15:0] complete_vmid;
  logic [5:0] complete_queue;
  logic [4:0] info_walker;
  logic       info_has_st;
  logic [15:0] info_vmid;
  logic       walkers_idle;

  gqr_fetch_slots #(
    .MISS_ENTRIES (MISS_ENTRIES),
    .WALKER_BITS  (5)
  ) u_fetch_slots (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .advance          (advance),
    .initialized      (initialized),
    .s5_sid           (s5_sid),
    .s5_ssid          (s5_ssid),
    .s6_valid         (s6_valid),
    .s6_msg           (s6_msg),
    .s6_probe         (s6_probe),
    .s6_fill_write    (s6_fill_write),
    .s6_use_cd        (s6_use_cd),
    .s6_sid           (s6_sid),
    .s6_ssid          (s6_ssid),
    .s6_walker        (s6_walker),
    .st_hit           (st_hit),
    .st_vmid          (st_vmid),
    .st_s2base        (st_s2base),
    .st_cdptr         (st_cdptr),
    .cd_hit           (cd_hit),
    .cd_queue         (cd_queue),
    .allocate_allowed (allocate_allowed),
    .miss_joined      (miss_joined),
    .miss_walker      (miss_walker),
    .resolve_valid    (resolve_valid),
    .resolve_sid      (resolve_sid),
    .resolve_ssid     (resolve_ssid),
    .resolve_joined   (resolve_joined),
    .resolve_walker   (resolve_walker),
    .complete_valid   (complete_valid),
    .complete_walker  (complete_walker),
    .complete_failed  (complete_failed),
    .complete_cause   (complete_cause),
    .complete_vmid    (complete_vmid),
    .complete_queue   (complete_queue),
    .info_walker      (info_walker),
    .info_has_st      (info_has_st),
    .info_vmid        (info_vmid),
    .fill_op_valid    (fill_op_valid),
    .fill_op_write    (fill_op_write),
    .fill_op_use_st   (fill_op_use_st),
    .fill_op_use_cd   (fill_op_use_cd),
    .fill_op_sid      (fill_op_sid),
    .fill_op_ssid     (fill_op_ssid),
    .fill_op_walker   (fill_op_walker),
    .fill_op_take     (fill_op_take),
    .probe_valid      (probe_valid),
    .probe_sid        (probe_sid),
    .probe_ssid       (probe_ssid),
    .probe_walker     (probe_walker),
    .probe_take       (probe_take),
    .install_st_data  (install_st_data),
    .install_cd_data  (install_cd_data),
    .s2_op_valid      (s2_op_valid),
    .s2_op_fill       (s2_op_fill),
    .s2_op_walker     (s2_op_walker),
    .s2_op_vmid       (s2_op_vmid),
    .s2_op_page       (s2_op_page),
    .s2_op_ppn        (s2_op_ppn),
    .s2_result_valid  (s2_result_valid),
    .s2_result_walker (s2_result_walker),
    .s2_result_hit    (s2_result_hit),
    .s2_result_ppn    (s2_result_ppn),
    .s2_result_vmid   (s2_result_vmid),
    .s2_result_page   (s2_result_page),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_req_id      (fill_req_id),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_id      (fill_rsp_id),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_err     (fill_rsp_err),
    .st_base          (st_base),
    .fetch_issued     (fetch_issued),
    .fill_stray       (fill_stray),
    .fill_stray_id    (fill_stray_id),
    .idle             (walkers_idle)
  );

  // wait records, one per staging slot
  logic [RECORDS-1:0] record_valid;
  logic [RECORDS-1:0] in_vmid_list;
  logic [RECORDS-1:0] vmid_known;
  logic [RECORDS-1:0] list_head;
  logic [RECORDS-1:0] list_tail;
  logic [1:0]         state [RECORDS];
  logic [15:0]        vmid [RECORDS];
  logic [5:0]         queue [RECORDS];
  logic [4:0]         walker [RECORDS];
  logic [2:0]         cause [RECORDS];
  logic [6:0]         next [RECORDS];

  // the unknown list is a linked list with head and tail pointers
  logic [6:0] unknown_head;
  logic [6:0] unknown_tail;
  logic [7:0] unknown_count;
  logic       unknown_nonempty;
  logic [7:0] unknown_count_next;

  // unknown head, seen one cycle late
  logic       head_info_valid;
  logic [6:0] head_info_slot;
  logic [1:0] head_info_state;
  logic       head_info_known;
  logic [15:0] head_info_vmid;
  logic [2:0] head_info_cause;
  logic       head_info_walker_st;
  logic       head_usable;
  logic [15:0] head_vmid;

  assign info_walker = walker[unknown_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_info_valid <= 1'b0;
    end else begin
      head_info_valid <= unknown_nonempty;
    end
  end

  always_ff @(posedge clk) begin
    head_info_slot <= unknown_head;
    head_info_state <= state[unknown_head];
    head_info_known <= vmid_known[unknown_head];
    head_info_vmid <= vmid_known[unknown_head] ? vmid[unknown_head] : info_vmid;
    head_info_cause <= cause[unknown_head];
    head_info_walker_st <= info_has_st && state[unknown_head] == WAIT;
  end

  assign head_usable = head_info_valid && unknown_nonempty && head_info_slot == unknown_head;
  assign head_vmid = head_info_vmid;

  // replay and head-drop pick, registered
  logic       pick_valid;
  logic       pick_drop;
  logic [6:0] pick_slot;
  logic       replay_enter;
  logic       head_remove;
  logic       drop_stage_valid;
  logic [6:0] drop_stage_slot;
  logic [2:0] drop_stage_cause;

  assign replay_go = pick_valid && !pick_drop;
  assign replay_enter = replay_go && !stall;
  assign head_remove = replay_enter || (pick_valid && pick_drop);

  // VMID match, one search a cycle: the unknown head's VMID while the unknown list holds a record, else the
  // VMID of the message in stage 6; the two users never need it in the same cycle
  logic [15:0]        search_vmid;
  logic [RECORDS-1:0] vmid_match;
  logic [RECORDS-1:0] tail_match;
  logic               list_found;
  logic [6:0]         tail_slot;

  assign search_vmid = unknown_nonempty ? head_vmid : st_vmid;

  for (genvar i = 0; i < RECORDS; i++) begin : g_search
    assign vmid_match[i] = record_valid[i] && in_vmid_list[i] && vmid[i] == search_vmid;
  end

  assign tail_match = vmid_match & list_tail;
  assign list_found = |vmid_match;

  always_comb begin
    tail_slot = 7'd0;
    for (int i = 0; i < RECORDS; i++) begin
      if (tail_match[i]) begin
        tail_slot = tail_slot | 7'(i);
      end
    end
  end

  // A waiting message's record is written one cycle after its order check, from registers, so that the
  // check's search ends at a few registers. The next check sees that record through the pending registers.
  logic        pend_valid;
  logic [6:0]  pend_slot;
  logic        pend_to_unknown;
  logic [15:0] pend_vmid;
  logic        pend_known;
  logic [1:0]  pend_state;
  logic [4:0]  pend_walker;
  logic        pend_tail_found;
  logic [6:0]  pend_tail_slot;
  logic        pend_head;
  logic        pend_head_now;
  logic        pend_complete;
  logic        pend_vmid_append;

  // an unknown-list head that moves to its VMID's list is linked there one cycle later in the same way
  logic        move_valid;
  logic [6:0]  move_slot;
  logic [15:0] move_vmid;
  logic        move_tail_found;
  logic [6:0]  move_tail_slot;
  logic        move_head;
  logic        move_head_now;
  logic        move_match;

  // stage 6 order check
  logic hit6;
  logic pass6;
  logic create6;
  logic to_unknown;
  logic unknown6;
  logic pend_match;
  logic list_found6;
  logic tail_found6;
  logic [6:0] tail_slot6;
  logic [1:0] state6;

  assign hit6 = st_hit && cd_hit;
  assign unknown6 = unknown_nonempty || (pend_valid && pend_to_unknown);
  assign pend_match = pend_valid && !pend_to_unknown && pend_vmid == st_vmid;
  assign move_match = move_valid && move_vmid == st_vmid;
  assign list_found6 = list_found || pend_match || move_match;
  assign tail_found6 = pend_match || move_match || (|tail_match);
  assign tail_slot6 = pend_match ? pend_slot : move_match ? move_slot : tail_slot;
  assign pass6 = hit6 && !unknown6 && !list_found6;
  assign create6 = msg6 && !pass6;
  assign to_unknown = unknown6 || !st_hit;

  always_comb begin
    if (hit6) begin
      state6 = READY;
    end else if (miss_joined) begin
      state6 = WAIT;
    end else begin
      state6 = NEED;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= create6;
    end
  end

  always_ff @(posedge clk) begin
    pend_slot <= s6_slot;
    pend_to_unknown <= to_unknown;
    pend_vmid <= st_vmid;
    pend_known <= st_hit;
    pend_state <= state6;
    pend_walker <= miss_walker;
    pend_tail_found <= tail_found6;
    pend_tail_slot <= tail_slot6;
    pend_head <= !tail_found6;
  end

  // the tail found a cycle ago may have left since, as the head of its list, or may leave now
  assign pend_head_now = pend_head || !record_valid[pend_tail_slot]
                         || (head_remove && pend_tail_slot == pick_slot && list_head[pick_slot]);
  assign pend_complete = complete_valid && pend_valid && pend_state == WAIT && pend_walker == complete_walker;
  assign pend_vmid_append = pend_valid && !pend_to_unknown && pend_tail_found;

  // unknown head: moves to its VMID's list once the VMID is known, or leaves as a drop
  logic unknown_move;
  logic unknown_drop;
  logic unknown_leave;
  logic unknown_append;

  assign unknown_move = head_usable && head_info_state != DROP && !complete_valid
                        && (head_info_known || head_info_walker_st);
  assign unknown_drop = head_usable && head_info_state == DROP && !(pick_valid && pick_drop);
  assign unknown_leave = unknown_move || unknown_drop;
  assign unknown_append = pend_valid && pend_to_unknown;

  logic [6:0] append_slot;
  assign append_slot = move_valid ? move_slot : pend_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      move_valid <= 1'b0;
    end else begin
      move_valid <= unknown_move;
    end
  end

  always_ff @(posedge clk) begin
    move_slot <= unknown_head;
    move_vmid <= head_vmid;
    move_tail_found <= |tail_match;
    move_tail_slot <= tail_slot;
    move_head <= !list_found;
  end

  assign move_head_now = move_head || !record_valid[move_tail_slot]
                         || (head_remove && move_tail_slot == pick_slot && list_head[pick_slot]);

  // the occupancy flag is a register of its own, because it selects the search key
  assign unknown_count_next = unknown_count + {7'd0, unknown_append} - {7'd0, unknown_leave};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unknown_nonempty <= 1'b0;
    end else begin
      unknown_nonempty <= unknown_count_next != 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unknown_head <= 7'd0;
      unknown_tail <= 7'd0;
      unknown_count <= 8'd0;
    end else begin
      unknown_count <= unknown_count_next;
      if (unknown_append) begin
        unknown_tail <= pend_slot;
      end
      if (unknown_append && (!unknown_nonempty || (unknown_leave && unknown_head == unknown_tail))) begin
        unknown_head <= pend_slot;
      end else if (unknown_leave) begin
        unknown_head <= next[unknown_head];
      end
    end
  end

  // waiting record that found no free walker: one at a time is looked up again
  logic [RECORDS-1:0] need_request;
  logic               need_found;
  logic [6:0]         need_index;
  logic               need_exists;
  logic [1:0]         resolve_stage;
  logic [6:0]         resolve_slot;
  logic               resolve_start;
  logic               resolve_read;

  for (genvar i = 0; i < RECORDS; i++) begin : g_need
    assign need_request[i] = record_valid[i] && state[i] == NEED;
  end

  assign need_exists = |need_request;
  assign allocate_allowed = !need_exists;
  assign resolve_start = resolve_stage == 2'd0 && need_found && need_request[need_index];
  assign resolve_read = resolve_stage == 2'd1 && !drop_stage_valid;
  assign resolve_valid = resolve_stage == 2'd2;

  gqr_pick #(
    .COUNT (RECORDS),
    .GROUP (16),
    .BITS  (7)
  ) u_need_pick (
    .clk     (clk),
    .reset_n (reset_n),
    .request (need_request),
    .taken   (resolve_start),
    .found   (need_found),
    .index   (need_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resolve_stage <= 2'd0;
    end else if (resolve_start) begin
      resolve_stage <= 2'd1;
    end else if (resolve_read) begin
      resolve_stage <= 2'd2;
    end else if (resolve_valid) begin
      resolve_stage <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (resolve_start) begin
      resolve_slot <= need_index;
    end
    if (resolve_read) begin
      resolve_sid <= key_sid_b;
      resolve_ssid <= key_ssid_b;
    end
  end

  assign key_slot_b = drop_stage_valid ? drop_stage_slot : resolve_slot;

  // pick of a VMID-list head that is ready to replay or to be dropped
  logic [RECORDS-1:0] head_request;
  logic [RECORDS-1:0] drop_request;
  logic               head_found;
  logic [6:0]         head_index;
  logic               head_pick;

  for (genvar i = 0; i < RECORDS; i++) begin : g_head
    logic head_here;
    assign head_here = record_valid[i] && in_vmid_list[i] && list_head[i] && !(head_remove && pick_slot == 7'(i));
    assign head_request[i] = head_here && (state[i] == READY || state[i] == DROP);
    assign drop_request[i] = head_here && state[i] == DROP;
  end

  assign head_pick = head_found && head_request[head_index];

  gqr_pick #(
    .COUNT (RECORDS),
    .GROUP (16),
    .BITS  (7)
  ) u_head_pick (
    .clk     (clk),
    .reset_n (reset_n),
    .request (head_request),
    .taken   (head_pick),
    .found   (head_found),
    .index   (head_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_drop <= 1'b0;
      pick_slot <= 7'd0;
    end else begin
      pick_valid <= head_pick;
      pick_drop <= drop_request[head_index];
      pick_slot <= head_index;
    end
  end

  assign key_slot_a = pick_slot;

  // record updates
  logic [RECORDS-1:0] record_create;
  logic [RECORDS-1:0] record_complete;
  logic [RECORDS-1:0] record_leave;
  logic [RECORDS-1:0] record_move;
  logic [RECORDS-1:0] record_resolve;
  logic [RECORDS-1:0] next_unknown;
  logic [RECORDS-1:0] next_vmid;
  logic [RECORDS-1:0] becomes_head;

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic        data_clock;
    logic        data_enable;
    logic [15:0] vmid_q;
    logic [5:0]  queue_q;
    logic [4:0]  walker_q;
    logic [6:0]  next_q;
    logic        record_clock;

    // the upper records run on another group clock to even out the shift groups
    if (i < RECORDS_LOW) begin : g_low
      assign record_clock = clk;
    end else begin : g_high
      assign record_clock = clk_records_high;
    end

    logic write6;
    assign write6 = msg6 && s6_slot == 7'(i);
    assign record_create[i] = pend_valid && pend_slot == 7'(i);
    assign record_complete[i] = (complete_valid && record_valid[i] && state[i] == WAIT && walker[i] == complete_walker)
                                || (pend_complete && pend_slot == 7'(i));
    assign record_leave[i] = (head_remove && pick_slot == 7'(i)) || (unknown_drop && unknown_head == 7'(i));
    assign record_move[i] = move_valid && move_slot == 7'(i);
    assign record_resolve[i] = resolve_valid && resolve_joined && resolve_slot == 7'(i);
    assign next_unknown[i] = unknown_append && unknown_nonempty && unknown_tail == 7'(i);
    assign next_vmid[i] = (pend_vmid_append && pend_tail_slot == 7'(i))
                          || (move_valid && move_tail_found && move_tail_slot == 7'(i));
    assign becomes_head[i] = head_remove && !list_tail[pick_slot] && next[pick_slot] == 7'(i);

    // VMID and queue sit behind a clock gate; the small walker and link fields use enables, because a clock
    // gate for each of them slowed the simulation of the block twofold
    assign data_enable = write6 || record_move[i] || (record_complete[i] && !complete_failed);

    gqr_clock_gate u_data_gate (
      .clk         (record_clock),
      .enable      (data_enable),
      .test_enable (scan_en),
      .clk_gated   (data_clock)
    );

    // every message in stage 6 writes its slot's fields; only a waiting one makes the record valid
    always_ff @(posedge data_clock) begin
      if (write6) begin
        vmid_q <= st_vmid;
        queue_q <= cd_queue;
      end else if (record_complete[i]) begin
        vmid_q <= complete_vmid;
        queue_q <= complete_queue;
      end else begin
        vmid_q <= move_vmid;
      end
    end

    always_ff @(posedge record_clock) begin
      // a dropped record no longer needs its walker and keeps its drop cause there
      if (write6) begin
        walker_q <= miss_walker;
      end else if (record_resolve[i]) begin
        walker_q <= resolve_walker;
      end else if (record_complete[i] && complete_failed) begin
        walker_q <= {2'd0, complete_cause};
      end
      if (next_unknown[i]) begin
        next_q <= pend_slot;
      end else if (next_vmid[i]) begin
        next_q <= append_slot;
      end
    end

    assign vmid[i] = vmid_q;
    assign queue[i] = queue_q;
    assign walker[i] = walker_q;
    assign cause[i] = walker_q[2:0];
    assign next[i] = next_q;

    always_ff @(posedge record_clock) begin
      if (!reset_n) begin
        record_valid[i] <= 1'b0;
        in_vmid_list[i] <= 1'b0;
        vmid_known[i] <= 1'b0;
        list_head[i] <= 1'b0;
        list_tail[i] <= 1'b0;
        state[i] <= WAIT;
      end else begin
        if (record_create[i]) begin
          record_valid[i] <= 1'b1;
          in_vmid_list[i] <= !pend_to_unknown;
          vmid_known[i] <= pend_known;
          list_head[i] <= !pend_to_unknown && pend_head_now;
          list_tail[i] <= !pend_to_unknown;
          state[i] <= pend_state;
        end
        if (record_complete[i]) begin
          state[i] <= complete_failed ? DROP : READY;
          if (!complete_failed) begin
            vmid_known[i] <= 1'b1;
          end
        end
        if (record_resolve[i]) begin
          state[i] <= WAIT;
        end
        if (record_move[i]) begin
          in_vmid_list[i] <= 1'b1;
          vmid_known[i] <= 1'b1;
          list_head[i] <= move_head_now;
          list_tail[i] <= 1'b1;
        end
        if (next_vmid[i]) begin
          list_tail[i] <= 1'b0;
        end
        if (becomes_head[i]) begin
          list_head[i] <= 1'b1;
        end
        if (record_leave[i]) begin
          record_valid[i] <= 1'b0;
          list_head[i] <= 1'b0;
          list_tail[i] <= 1'b0;
        end
      end
    end
  end

  // stage 7
  // The 128-record VMID search is registered on its own and applied after the flop, so that the search ends one
  // gate before a register instead of passing through the rest of the pass decision.
  logic p7_open;
  logic p7_listed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      p7_open <= 1'b0;
      p7_listed <= 1'b0;
    end else if (!stall) begin
      p7_open <= replay_go || (msg6 && hit6 && !unknown6 && !pend_match && !move_match) || (act6 && s6_qreg);
      p7_listed <= list_found && !replay_go && !(act6 && s6_qreg);
    end
  end

  assign p7_valid = p7_open && !p7_listed;

  always_ff @(posedge clk) begin
    if (!stall) begin
      if (replay_go) begin
        p7_kind <= KIND_MSG;
        p7_slot <= pick_slot;
        p7_queue <= queue[pick_slot];
        p7_vmid <= vmid[pick_slot];
        p7_sid <= key_sid_a;
        p7_ssid <= key_ssid_a;
      end else if (s6_qreg) begin
        // a queue-register op carries its fields in the key and slot
        p7_kind <= KIND_QREG;
        p7_slot <= s6_slot;
        p7_queue <= s6_slot[5:0];
        p7_vmid <= st_vmid;
        p7_sid <= s6_sid;
        p7_ssid <= s6_ssid;
      end else begin
        p7_kind <= KIND_MSG;
        p7_slot <= s6_slot;
        p7_queue <= cd_queue;
        p7_vmid <= st_vmid;
        p7_sid <= s6_sid;
        p7_ssid <= s6_ssid;
      end
      p7_write <= s6_ssid[19];
      p7_offset <= s6_ssid[18:16];
      p7_wdata <= {s6_ssid[15:0], s6_sid};
    end
  end

  // drops of waiting records, one a cycle, counted once whatever the stall; the key is read a cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drop_stage_valid <= 1'b0;
      drop_valid <= 1'b0;
    end else begin
      drop_stage_valid <= (pick_valid && pick_drop) || unknown_drop;
      drop_valid <= drop_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid && pick_drop) begin
      drop_stage_slot <= pick_slot;
      drop_stage_cause <= cause[pick_slot];
    end else begin
      drop_stage_slot <= unknown_head;
      drop_stage_cause <= head_info_cause;
    end
    drop_slot <= drop_stage_slot;
    drop_cause <= drop_stage_cause;
    drop_sid <= key_sid_b;
    drop_ssid <= key_ssid_b;
  end

  // idle: no op in the front, no waiting record, no walker busy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      front_idle <= 1'b0;
    end else begin
      front_idle <= ingress_idle && !(|record_valid) && walkers_idle && !p7_valid && !drop_valid
                    && !drop_stage_valid && resolve_stage == 2'd0 && !pick_valid && !pend_valid && !move_valid;
    end
  end

endmodule
