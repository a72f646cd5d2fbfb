module gqr_ingress #(
  parameter int WALKER_BITS = 5
) (
  input  logic                   clk,
  input  logic                   clk_keys_high,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   cmd_valid,
  output logic                   cmd_ready,
  input  logic [127:0]           cmd_data,
  input  logic                   prq_valid,
  output logic                   prq_ready,
  input  logic [127:0]           prq_data,

  input  logic                   enable,
  input  logic                   stall,
  input  logic                   replay_go,
  input  logic                   mbist_active,
  input  logic                   init_done,
  input  logic                   front_idle,
  input  logic                   back_idle,
  input  logic                   inv_start,
  input  logic [1:0]             inv_kind,
  input  logic [15:0]            inv_sid,
  input  logic [19:0]            inv_ssid,
  input  logic [15:0]            inv_vmid,
  output logic                   inv_done,
  output logic                   front_init_done,
  output logic                   s2_clear_all,
  output logic                   s2_clear_vmid_valid,
  output logic [15:0]            s2_clear_vmid,

  input  logic [7:0]             slot_free_count,
  input  logic [6:0]             alloc_slot,
  input  logic                   alloc_valid,
  output logic                   alloc_take,
  output logic                   stg_write_valid,
  output logic [6:0]             stg_write_slot,
  output logic [127:0]           stg_write_data,
  output logic [1:0]             msg_accepted,

  input  logic                   qreg_valid,
  input  logic                   qreg_write,
  input  logic [5:0]             qreg_queue,
  input  logic [4:2]             qreg_offset,
  input  logic [31:0]            qreg_wdata,
  output logic                   qreg_take,

  input  logic                   fill_op_valid,
  input  logic                   fill_op_write,
  input  logic                   fill_op_use_st,
  input  logic                   fill_op_use_cd,
  input  logic [15:0]            fill_op_sid,
  input  logic [19:0]            fill_op_ssid,
  input  logic [WALKER_BITS-1:0] fill_op_walker,
  output logic                   fill_op_take,
  input  logic                   probe_valid,
  input  logic [15:0]            probe_sid,
  input  logic [19:0]            probe_ssid,
  input  logic [WALKER_BITS-1:0] probe_walker,
  output logic                   probe_take,

  output logic                   s2_valid,
  output logic                   s2_fill_write,
  output logic                   s2_sweep_clear,
  output logic                   s2_sweep_write,
  output logic                   s2_use_st,
  output logic                   s2_use_cd,
  output logic [5:0]             s2_st_index,
  output logic [6:0]             s2_cd_index,

  output logic                   s4_valid,
  output logic                   s4_lookup,
  output logic                   s4_fill_probe,
  output logic                   s4_fill_write,
  output logic                   s4_sweep_read,
  output logic                   s4_use_st,
  output logic                   s4_use_cd,
  output logic                   s4_exact,
  output logic [15:0]            s4_sid,
  output logic [12:0]            s4_ssid_tag,
  output logic [5:0]             s4_st_index,
  output logic [6:0]             s4_cd_index,

  output logic [15:0]            s5_sid,
  output logic [19:0]            s5_ssid,

  output logic                   s6_valid,
  output logic                   s6_msg,
  output logic                   s6_probe,
  output logic                   s6_qreg,
  output logic                   s6_fill_write,
  output logic                   s6_use_cd,
  output logic [15:0]            s6_sid,
  output logic [19:0]            s6_ssid,
  output logic [6:0]             s6_slot,
  output logic [WALKER_BITS-1:0] s6_walker,

  input  logic [6:0]             key_slot_a,
  output logic [15:0]            key_sid_a,
  output logic [19:0]            key_ssid_a,
  input  logic [6:0]             key_slot_b,
  output logic [15:0]            key_sid_b,
  output logic [19:0]            key_ssid_b,

  output logic                   ingress_idle
);

  localparam int OPS = 11;
  localparam int LOOKUP = 0;
  localparam int MSG = 1;
  localparam int PROBE = 2;
  localparam int QREG = 3;
  localparam int FILL_PROBE = 4;
  localparam int FILL_WRITE = 5;
  localparam int SWEEP_CLEAR = 6;
  localparam int SWEEP_READ = 7;
  localparam int SWEEP_WRITE = 8;
  localparam int USE_ST = 9;
  localparam int USE_CD = 10;

  logic hold;
  logic advance;
  assign hold = stall || replay_go;
  assign advance = !hold;

  // skid buffers
  logic [127:0] cmd_entry0;
  logic [127:0] cmd_entry1;
  logic [1:0]   cmd_count;
  logic [127:0] prq_entry0;
  logic [127:0] prq_entry1;
  logic [1:0]   prq_count;
  logic         cmd_push;
  logic         cmd_pop;
  logic         prq_push;
  logic         prq_pop;
  logic [1:0]   cmd_count_next;
  logic [1:0]   prq_count_next;
  logic [1:0]   cmd_kept;
  logic [1:0]   prq_kept;

  assign cmd_push = cmd_valid && cmd_ready;
  assign prq_push = prq_valid && prq_ready;

  always_comb begin
    cmd_count_next = cmd_count;
    if (cmd_push && !cmd_pop) begin
      cmd_count_next = cmd_count + 2'd1;
    end else if (!cmd_push && cmd_pop) begin
      cmd_count_next = cmd_count - 2'd1;
    end
    prq_count_next = prq_count;
    if (prq_push && !prq_pop) begin
      prq_count_next = prq_count + 2'd1;
    end else if (!prq_push && prq_pop) begin
      prq_count_next = prq_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_count <= 2'd0;
      prq_count <= 2'd0;
    end else begin
      cmd_count <= cmd_count_next;
      prq_count <= prq_count_next;
    end
  end

  // entry 0 is the head; a push lands behind whatever stays
  always_ff @(posedge clk) begin
    if (cmd_pop) begin
      cmd_entry0 <= (cmd_count == 2'd2) ? cmd_entry1 : cmd_data;
    end else if (cmd_push && cmd_count == 2'd0) begin
      cmd_entry0 <= cmd_data;
    end
    if (cmd_push && (cmd_kept == 2'd1)) begin
      cmd_entry1 <= cmd_data;
    end
    if (prq_pop) begin
      prq_entry0 <= (prq_count == 2'd2) ? prq_entry1 : prq_data;
    end else if (prq_push && prq_count == 2'd0) begin
      prq_entry0 <= prq_data;
    end
    if (prq_push && (prq_kept == 2'd1)) begin
      prq_entry1 <= prq_data;
    end
  end

  // port arbiter
  logic         cmd_has;
  logic         prq_has;
  logic         pick_prq;
  logic         last_prq;
  logic [127:0] head;

  assign cmd_has = cmd_count != 2'd0;
  assign prq_has = prq_count != 2'd0;
  assign pick_prq = prq_has && (!cmd_has || !last_prq);
  assign head = pick_prq ? prq_entry0 : cmd_entry0;

  // cache sweep
  logic        sweep_valid;
  logic        sweep_clear;
  logic        sweep_read;
  logic        sweep_write;
  logic        sweep_use_st;
  logic        sweep_use_cd;
  logic [5:0]  sweep_st_index;
  logic [6:0]  sweep_cd_index;
  logic [15:0] sweep_sid;
  logic [19:0] sweep_ssid;
  logic        sweep_exact;
  logic        sweep_busy;
  logic        sweep_take;

  gqr_cache_sweep u_sweep (
    .clk                 (clk),
    .reset_n             (reset_n),
    .mbist_active        (mbist_active),
    .inv_start           (inv_start),
    .inv_kind            (inv_kind),
    .inv_sid             (inv_sid),
    .inv_ssid            (inv_ssid),
    .inv_vmid            (inv_vmid),
    .front_idle          (front_idle),
    .back_idle           (back_idle),
    .take                (sweep_take),
    .op_valid            (sweep_valid),
    .op_clear            (sweep_clear),
    .op_read             (sweep_read),
    .op_write            (sweep_write),
    .op_use_st           (sweep_use_st),
    .op_use_cd           (sweep_use_cd),
    .op_st_index         (sweep_st_index),
    .op_cd_index         (sweep_cd_index),
    .op_sid              (sweep_sid),
    .op_ssid             (sweep_ssid),
    .op_exact            (sweep_exact),
    .busy                (sweep_busy),
    .init_done           (front_init_done),
    .inv_done            (inv_done),
    .s2_clear_all        (s2_clear_all),
    .s2_clear_vmid_valid (s2_clear_vmid_valid),
    .s2_clear_vmid       (s2_clear_vmid)
  );

  // op pipe registers, stages 2 to 6
  logic [OPS-1:0]         op2;
  logic [OPS-1:0]         op3;
  logic [OPS-1:0]         op4;
  logic [OPS-1:0]         op5;
  logic [OPS-1:0]         op6;
  logic                   valid2;
  logic                   valid3;
  logic                   valid4;
  logic                   valid5;
  logic                   valid6;
  logic                   exact2;
  logic                   exact3;
  logic                   exact4;
  logic [15:0]            sid2;
  logic [15:0]            sid3;
  logic [15:0]            sid4;
  logic [15:0]            sid5;
  logic [15:0]            sid6;
  logic [19:0]            ssid2;
  logic [19:0]            ssid3;
  logic [19:0]            ssid4;
  logic [19:0]            ssid5;
  logic [19:0]            ssid6;
  logic [6:0]             slot2;
  logic [6:0]             slot3;
  logic [6:0]             slot4;
  logic [6:0]             slot5;
  logic [6:0]             slot6;
  logic [WALKER_BITS-1:0] walker2;
  logic [WALKER_BITS-1:0] walker3;
  logic [WALKER_BITS-1:0] walker4;
  logic [WALKER_BITS-1:0] walker5;
  logic [WALKER_BITS-1:0] walker6;
  logic [5:0]             st_index2;
  logic [5:0]             st_index3;
  logic [5:0]             st_index4;
  logic [6:0]             cd_index2;
  logic [6:0]             cd_index3;
  logic [6:0]             cd_index4;

  // stage 1 selection
  logic                   issue;
  logic                   write_allowed;
  logic                   select_sweep;
  logic                   select_fill;
  logic                   select_probe;
  logic                   select_qreg;
  logic                   select_msg;
  logic                   take_msg;
  logic                   take_any;
  logic [OPS-1:0]         op1;
  logic                   exact1;
  logic [15:0]            sid1;
  logic [19:0]            ssid1;
  logic [6:0]             slot1;
  logic [WALKER_BITS-1:0] walker1;
  logic [5:0]             st_index1;
  logic [6:0]             cd_index1;

  // a tag write must reach stage 2 after its read has left stage 4
  assign write_allowed = !(valid2 && (op2[FILL_PROBE] || op2[SWEEP_READ]))
                         && !(valid3 && (op3[FILL_PROBE] || op3[SWEEP_READ]));
  assign issue = advance && !mbist_active;
  assign select_sweep = sweep_valid && (!sweep_write || write_allowed);
  assign select_fill = !sweep_valid && fill_op_valid && (!fill_op_write || write_allowed);
  assign select_probe = !sweep_valid && !select_fill && probe_valid;
  assign select_qreg = !sweep_valid && !select_fill && !select_probe && qreg_valid;
  assign select_msg = !sweep_valid && !select_fill && !select_probe && !qreg_valid && (cmd_has || prq_has)
                      && alloc_valid;

  assign sweep_take = issue && select_sweep;
  assign fill_op_take = issue && select_fill;
  assign probe_take = issue && select_probe;
  assign qreg_take = issue && select_qreg;
  assign take_msg = issue && select_msg;
  assign take_any = sweep_take || fill_op_take || probe_take || qreg_take || take_msg;
  assign cmd_pop = take_msg && !pick_prq;
  assign prq_pop = take_msg && pick_prq;

  always_comb begin
    op1 = '0;
    exact1 = 1'b0;
    sid1 = head[15:0];
    ssid1 = head[35:16];
    slot1 = alloc_slot;
    walker1 = probe_walker;
    if (select_sweep) begin
      op1[SWEEP_CLEAR] = sweep_clear;
      op1[SWEEP_READ] = sweep_read;
      op1[SWEEP_WRITE] = sweep_write;
      op1[USE_ST] = sweep_use_st;
      op1[USE_CD] = sweep_use_cd;
      exact1 = sweep_exact;
      sid1 = sweep_sid;
      ssid1 = sweep_ssid;
    end else if (select_fill) begin
      op1[FILL_PROBE] = !fill_op_write;
      op1[FILL_WRITE] = fill_op_write;
      op1[USE_ST] = fill_op_use_st;
      op1[USE_CD] = fill_op_use_cd;
      sid1 = fill_op_sid;
      ssid1 = fill_op_ssid;
      walker1 = fill_op_walker;
    end else if (select_probe) begin
      op1[LOOKUP] = 1'b1;
      op1[PROBE] = 1'b1;
      op1[USE_ST] = 1'b1;
      op1[USE_CD] = 1'b1;
      sid1 = probe_sid;
      ssid1 = probe_ssid;
    end else if (select_qreg) begin
      // a queue-register access carries its fields in the key and slot
      op1[QREG] = 1'b1;
      sid1 = qreg_wdata[15:0];
      ssid1 = {qreg_write, qreg_offset, qreg_wdata[31:16]};
      slot1 = {1'b0, qreg_queue};
    end else begin
      op1[LOOKUP] = 1'b1;
      op1[MSG] = 1'b1;
      op1[USE_ST] = 1'b1;
      op1[USE_CD] = 1'b1;
    end
  end

  // index hashes
  always_comb begin
    st_index1 = sid1[5:0] ^ sid1[11:6];
    cd_index1 = sid1[6:0] ^ ssid1[6:0];
    if (select_sweep) begin
      st_index1 = sweep_st_index;
      cd_index1 = sweep_cd_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      last_prq <= 1'b0;
    end else if (advance) begin
      valid2 <= take_any;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      if (take_msg) begin
        last_prq <= pick_prq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      op2 <= op1;
      op3 <= op2;
      op4 <= op3;
      op5 <= op4;
      op6 <= op5;
      exact2 <= exact1;
      exact3 <= exact2;
      exact4 <= exact3;
      sid2 <= sid1;
      sid3 <= sid2;
      sid4 <= sid3;
      sid5 <= sid4;
      sid6 <= sid5;
      ssid2 <= ssid1;
      ssid3 <= ssid2;
      ssid4 <= ssid3;
      ssid5 <= ssid4;
      ssid6 <= ssid5;
      slot2 <= slot1;
      slot3 <= slot2;
      slot4 <= slot3;
      slot5 <= slot4;
      slot6 <= slot5;
      walker2 <= walker1;
      walker3 <= walker2;
      walker4 <= walker3;
      walker5 <= walker4;
      walker6 <= walker5;
      st_index2 <= st_index1;
      st_index3 <= st_index2;
      st_index4 <= st_index3;
      cd_index2 <= cd_index1;
      cd_index3 <= cd_index2;
      cd_index4 <= cd_index3;
    end
  end

  // stage outputs
  assign s2_valid = valid2;
  assign s2_fill_write = op2[FILL_WRITE];
  assign s2_sweep_clear = op2[SWEEP_CLEAR];
  assign s2_sweep_write = op2[SWEEP_WRITE];
  assign s2_use_st = op2[USE_ST];
  assign s2_use_cd = op2[USE_CD];
  assign s2_st_index = st_index2;
  assign s2_cd_index = cd_index2;

  assign s4_valid = valid4;
  assign s4_lookup = op4[LOOKUP];
  assign s4_fill_probe = op4[FILL_PROBE];
  assign s4_fill_write = op4[FILL_WRITE];
  assign s4_sweep_read = op4[SWEEP_READ];
  assign s4_use_st = op4[USE_ST];
  assign s4_use_cd = op4[USE_CD];
  assign s4_exact = exact4;
  assign s4_sid = sid4;
  assign s4_ssid_tag = ssid4[19:7];
  assign s4_st_index = st_index4;
  assign s4_cd_index = cd_index4;

  assign s5_sid = sid5;
  assign s5_ssid = ssid5;

  assign s6_valid = valid6;
  assign s6_msg = op6[MSG];
  assign s6_probe = op6[PROBE];
  assign s6_qreg = op6[QREG];
  assign s6_fill_write = op6[FILL_WRITE];
  assign s6_use_cd = op6[USE_CD];
  assign s6_sid = sid6;
  assign s6_ssid = ssid6;
  assign s6_slot = slot6;
  assign s6_walker = walker6;

  // staging write and slot allocation
  assign alloc_take = take_msg;
  assign stg_write_valid = take_msg;
  assign stg_write_slot = alloc_slot;
  assign stg_write_data = head;

  // key store, one word per staging slot
  localparam int KEYS_LOW = 80;

  logic [35:0] key_store [128];

  for (genvar i = 0; i < 128; i++) begin : g_key
    logic        key_clock;
    logic        key_enable;
    logic [35:0] key_q;
    logic        slot_clock;

    // the upper words run on another group clock to even out the shift groups
    if (i < KEYS_LOW) begin : g_low
      assign slot_clock = clk;
    end else begin : g_high
      assign slot_clock = clk_keys_high;
    end

    assign key_enable = take_msg && (alloc_slot == 7'(i));
    gqr_clock_gate u_key_gate (
      .clk         (slot_clock),
      .enable      (key_enable),
      .test_enable (scan_en),
      .clk_gated   (key_clock)
    );
    always_ff @(posedge key_clock) begin
      key_q <= head[35:0];
    end
    assign key_store[i] = key_q;
  end

  assign key_sid_a = key_store[key_slot_a][15:0];
  assign key_ssid_a = key_store[key_slot_a][35:16];
  assign key_sid_b = key_store[key_slot_b][15:0];
  assign key_ssid_b = key_store[key_slot_b][35:16];

  // ready, from flops; each accepted message holds a staging slot by stage 1
  // The credit is formed from registered state alone, and the port handshakes of this cycle only pick among
  // precomputed results, because the valid inputs arrive late in the cycle.
  logic       open;
  logic [9:0] base_credit;
  logic [2:0] at_least_two;
  logic [2:0] exactly_one;
  logic [1:0] pushes;
  logic       credit_two;
  logic       credit_one;
  logic       cmd_room;
  logic       prq_room;
  logic       last_slot_to_prq;

  assign cmd_kept = cmd_count - {1'b0, cmd_pop};
  assign prq_kept = prq_count - {1'b0, prq_pop};
  // a stage-1 take uses one slot and pops one skid entry, so the two cancel
  assign base_credit = {2'd0, slot_free_count} - {8'd0, cmd_count} - {8'd0, prq_count};
  assign open = enable && init_done && front_init_done && !sweep_busy && !mbist_active;

  for (genvar n = 0; n < 3; n++) begin : g_credit
    assign at_least_two[n] = !base_credit[9] && (base_credit >= 10'(2 + n));
    assign exactly_one[n] = base_credit == 10'(1 + n);
  end

  assign pushes = {1'b0, cmd_push} + {1'b0, prq_push};
  assign credit_two = at_least_two[pushes];
  assign credit_one = exactly_one[pushes];
  assign cmd_room = cmd_push ? (cmd_kept != 2'd1) : (cmd_kept != 2'd2);
  assign prq_room = prq_push ? (prq_kept != 2'd1) : (prq_kept != 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_ready <= 1'b0;
      prq_ready <= 1'b0;
      last_slot_to_prq <= 1'b0;
      msg_accepted <= 2'd0;
    end else begin
      last_slot_to_prq <= !last_slot_to_prq;
      cmd_ready <= open && cmd_room && (credit_two || (credit_one && last_slot_to_prq));
      prq_ready <= open && prq_room && (credit_two || (credit_one && !last_slot_to_prq));
      msg_accepted <= pushes;
    end
  end

  assign ingress_idle = !cmd_has && !prq_has && !valid2 && !valid3 && !valid4 && !valid5 && !valid6;

endmodule
