module gqr_fetch_slots #(
  parameter int MISS_ENTRIES = 8,
  parameter int WALKER_BITS = 5
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   initialized,

  input  logic [15:0]            s5_sid,
  input  logic [19:0]            s5_ssid,
  input  logic                   s6_valid,
  input  logic                   s6_msg,
  input  logic                   s6_probe,
  input  logic                   s6_fill_write,
  input  logic                   s6_use_cd,
  input  logic [15:0]            s6_sid,
  input  logic [19:0]            s6_ssid,
  input  logic [WALKER_BITS-1:0] s6_walker,
  input  logic                   st_hit,
  input  logic [15:0]            st_vmid,
  input  logic [35:0]            st_s2base,
  input  logic [43:0]            st_cdptr,
  input  logic                   cd_hit,
  input  logic [5:0]             cd_queue,
  input  logic                   allocate_allowed,
  output logic                   miss_joined,
  output logic [WALKER_BITS-1:0] miss_walker,

  input  logic                   resolve_valid,
  input  logic [15:0]            resolve_sid,
  input  logic [19:0]            resolve_ssid,
  output logic                   resolve_joined,
  output logic [WALKER_BITS-1:0] resolve_walker,

  output logic                   complete_valid,
  output logic [WALKER_BITS-1:0] complete_walker,
  output logic                   complete_failed,
  output logic [2:0]             complete_cause,
  output logic [15:0]            complete_vmid,
  output logic [5:0]             complete_queue,

  input  logic [WALKER_BITS-1:0] info_walker,
  output logic                   info_has_st,
  output logic [15:0]            info_vmid,

  output logic                   fill_op_valid,
  output logic                   fill_op_write,
  output logic                   fill_op_use_st,
  output logic                   fill_op_use_cd,
  output logic [15:0]            fill_op_sid,
  output logic [19:0]            fill_op_ssid,
  output logic [WALKER_BITS-1:0] fill_op_walker,
  input  logic                   fill_op_take,
  output logic                   probe_valid,
  output logic [15:0]            probe_sid,
  output logic [19:0]            probe_ssid,
  output logic [WALKER_BITS-1:0] probe_walker,
  input  logic                   probe_take,
  output logic [95:0]            install_st_data,
  output logic [57:0]            install_cd_data,

  output logic                   s2_op_valid,
  output logic                   s2_op_fill,
  output logic [WALKER_BITS-1:0] s2_op_walker,
  output logic [15:0]            s2_op_vmid,
  output logic [35:0]            s2_op_page,
  output logic [35:0]            s2_op_ppn,
  input  logic                   s2_result_valid,
  input  logic [WALKER_BITS-1:0] s2_result_walker,
  input  logic                   s2_result_hit,
  input  logic [35:0]            s2_result_ppn,
  input  logic [15:0]            s2_result_vmid,
  input  logic [35:0]            s2_result_page,

  output logic                   fill_req_valid,
  input  logic                   fill_req_ready,
  output logic [47:5]            fill_req_addr,
  output logic [4:0]             fill_req_id,
  input  logic                   fill_rsp_valid,
  output logic                   fill_rsp_ready,
  input  logic [4:0]             fill_rsp_id,
  input  logic [255:0]           fill_rsp_data,
  input  logic                   fill_rsp_err,
  input  logic [47:4]            st_base,
  output logic                   fetch_issued,
  output logic                   fill_stray,
  output logic [4:0]             fill_stray_id,

  output logic                   idle
);

  localparam int N = MISS_ENTRIES;
  localparam int SLOT_BITS = $clog2(N);

  // Slot of a walker number. Walker numbers are WALKER_BITS wide, and only 0 to N - 1 name a slot, so
  // every per-slot array is read through this function and no read falls outside its array: with N a
  // power of two the number's low bits name the slot; otherwise a number of N or more reads slot 0.
  function automatic [SLOT_BITS-1:0] slot;
    input [WALKER_BITS-1:0] walker;
    slot = (N == (1 << SLOT_BITS) || walker < WALKER_BITS'(N)) ? walker[SLOT_BITS-1:0] : '0;
  endfunction

  localparam logic [3:0] FREE = 4'd0;
  localparam logic [3:0] PROBE_ISSUE = 4'd1;
  localparam logic [3:0] PROBE_WAIT = 4'd2;
  localparam logic [3:0] ST_MERGED = 4'd3;
  localparam logic [3:0] ST_FETCH = 4'd4;
  localparam logic [3:0] ST_WAIT = 4'd5;
  localparam logic [3:0] S2_LOOKUP = 4'd6;
  localparam logic [3:0] S2_LOOKUP_WAIT = 4'd7;
  localparam logic [3:0] S2_MERGED = 4'd8;
  localparam logic [3:0] S2_FETCH = 4'd9;
  localparam logic [3:0] S2_WAIT = 4'd10;
  localparam logic [3:0] CD_FETCH = 4'd11;
  localparam logic [3:0] CD_WAIT = 4'd12;
  localparam logic [3:0] CD_INSTALL = 4'd13;
  localparam logic [3:0] DONE = 4'd14;

  // walker state
  logic [3:0]             phase [N];
  logic [WALKER_BITS-1:0] source [N];
  logic [5:0]             queue [N];
  logic [2:0]             cause [N];
  logic [1:0]             offset [N];
  logic [N-1:0]           has_st;
  logic [N-1:0]           has_ppn;
  logic [N-1:0]           has_cd;
  logic [N-1:0]           failed;
  logic [N-1:0]           install_pending;
  logic [15:0]            sid [N];
  logic [19:0]            ssid [N];
  logic [15:0]            vmid [N];
  logic [35:0]            s2base [N];
  logic [43:0]            cdptr [N];
  logic [43:0]            ipa [N];
  logic [35:0]            ppn [N];

  // shared write buses into the gated walker fields
  logic [N-1:0] key_write;
  logic [N-1:0] st_write;
  logic [N-1:0] ipa_write;
  logic [N-1:0] ppn_write;
  logic [15:0]  key_sid_bus;
  logic [19:0]  key_ssid_bus;
  logic [15:0]  st_vmid_bus;
  logic [35:0]  st_s2base_bus;
  logic [43:0]  st_cdptr_bus;
  logic [43:0]  ipa_bus;
  logic [35:0]  ppn_bus;

  for (genvar w = 0; w < N; w++) begin : g_walker
    logic        key_clock;
    logic        st_clock;
    logic        ipa_clock;
    logic        ppn_clock;
    logic [35:0] key_q;
    logic [95:0] st_q;
    logic [43:0] ipa_q;
    logic [35:0] ppn_q;

    gqr_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (key_write[w]),
      .test_enable (scan_en),
      .clk_gated   (key_clock)
    );

    gqr_clock_gate u_st_gate (
      .clk         (clk),
      .enable      (st_write[w]),
      .test_enable (scan_en),
      .clk_gated   (st_clock)
    );

    gqr_clock_gate u_ipa_gate (
      .clk         (clk),
      .enable      (ipa_write[w]),
      .test_enable (scan_en),
      .clk_gated   (ipa_clock)
    );

    gqr_clock_gate u_ppn_gate (
      .clk         (clk),
      .enable      (ppn_write[w]),
      .test_enable (scan_en),
      .clk_gated   (ppn_clock)
    );

    always_ff @(posedge key_clock) begin
      key_q <= {key_ssid_bus, key_sid_bus};
    end

    always_ff @(posedge st_clock) begin
      st_q <= {st_cdptr_bus, st_s2base_bus, st_vmid_bus};
    end

    always_ff @(posedge ipa_clock) begin
      ipa_q <= ipa_bus;
    end

    always_ff @(posedge ppn_clock) begin
      ppn_q <= ppn_bus;
    end

    assign sid[w] = key_q[15:0];
    assign ssid[w] = key_q[35:16];
    assign vmid[w] = st_q[15:0];
    assign s2base[w] = st_q[51:16];
    assign cdptr[w] = st_q[95:52];
    assign ipa[w] = ipa_q;
    assign ppn[w] = ppn_q;
  end

  logic [N-1:0] busy;
  logic [N-1:0] free;
  logic         resolve_allocate;
  logic         result_valid;
  for (genvar w = 0; w < N; w++) begin : g_busy
    assign busy[w] = phase[w] != FREE;
    assign free[w] = phase[w] == FREE;
  end

  // lowest free walker
  logic                   free_found;
  logic [WALKER_BITS-1:0] free_index;
  always_comb begin
    free_index = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (free[w]) begin
        free_index = WALKER_BITS'(w);
      end
    end
  end
  assign free_found = |free;

  // stage 6: a miss joins the walker of its key, or takes a free one
  logic                   s6_act;
  logic                   msg_miss;
  logic                   probe_result;
  logic                   fill_done;
  logic [N-1:0]           key_match;
  logic [N-1:0]           st_owner;
  logic                   key_found;
  logic [WALKER_BITS-1:0] key_index;
  logic                   owner_found;
  logic [WALKER_BITS-1:0] owner_index;
  logic                   owner_copy;
  logic                   allocate6;
  logic                   take6;
  logic [WALKER_BITS-1:0] target6;
  logic [3:0]             phase6;
  logic                   st_write6;

  assign s6_act = advance && s6_valid;
  assign msg_miss = s6_act && s6_msg && !(st_hit && cd_hit);
  assign probe_result = s6_act && s6_probe;
  assign fill_done = s6_act && s6_fill_write;

  // The key compares run on the op in stage 5 and are registered as it moves to stage 6; while it stays in
  // stage 6 the register keeps its value. A walker that takes a key is compared with the key of the op that
  // will be in stage 6 in the next cycle, and a walker freed since drops out through busy.
  logic [N-1:0] key_match5;
  logic [N-1:0] sid_match5;
  logic [N-1:0] key_match_q;
  logic [N-1:0] sid_match_q;
  logic [15:0]  next_sid;
  logic [19:0]  next_ssid;
  logic         next_sid_match;
  logic         next_key_match;
  logic         take_key;

  for (genvar w = 0; w < N; w++) begin : g_match5
    assign sid_match5[w] = sid[w] == s5_sid;
    assign key_match5[w] = sid_match5[w] && ssid[w] == s5_ssid;
  end

  assign next_sid = advance ? s5_sid : s6_sid;
  assign next_ssid = advance ? s5_ssid : s6_ssid;
  assign next_sid_match = key_sid_bus == next_sid;
  assign next_key_match = next_sid_match && key_ssid_bus == next_ssid;
  assign take_key = allocate6 || resolve_allocate;

  always_ff @(posedge clk) begin
    for (int w = 0; w < N; w++) begin
      if (take_key && free_index == WALKER_BITS'(w)) begin
        key_match_q[w] <= next_key_match;
        sid_match_q[w] <= next_sid_match;
      end else if (advance) begin
        key_match_q[w] <= key_match5[w];
        sid_match_q[w] <= sid_match5[w];
      end
    end
  end

  // a walker owns a stream-table fetch while it fetches the entry or holds it
  for (genvar w = 0; w < N; w++) begin : g_match6
    assign key_match[w] = busy[w] && key_match_q[w];
    assign st_owner[w] = sid_match_q[w] && (has_st[w] || phase[w] == ST_FETCH || phase[w] == ST_WAIT)
                         && !(s6_probe && s6_walker == WALKER_BITS'(w));
  end

  always_comb begin
    key_index = '0;
    owner_index = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (key_match[w]) begin
        key_index = WALKER_BITS'(w);
      end
      if (st_owner[w]) begin
        owner_index = WALKER_BITS'(w);
      end
    end
  end

  assign key_found = |key_match;
  assign owner_found = |st_owner;
  assign owner_copy = has_st[slot(owner_index)];
  assign allocate6 = msg_miss && !key_found && free_found && allocate_allowed && !resolve_valid;
  assign take6 = allocate6 || probe_result;
  assign target6 = probe_result ? s6_walker : free_index;
  assign st_write6 = take6 && (st_hit || (owner_found && owner_copy));
  assign miss_joined = msg_miss && (key_found || allocate6);
  assign miss_walker = key_found ? key_index : free_index;

  always_comb begin
    if (st_hit || (owner_found && owner_copy)) begin
      phase6 = cd_hit ? DONE : S2_LOOKUP;
    end else if (owner_found) begin
      phase6 = ST_MERGED;
    end else begin
      phase6 = ST_FETCH;
    end
  end

  // a record that waited for a walker joins the walker of its key, or takes a free one
  logic [N-1:0]           resolve_match;
  logic                   resolve_found;
  logic [WALKER_BITS-1:0] resolve_index;

  for (genvar w = 0; w < N; w++) begin : g_match_resolve
    assign resolve_match[w] = busy[w] && (sid[w] == resolve_sid) && (ssid[w] == resolve_ssid);
  end

  always_comb begin
    resolve_index = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (resolve_match[w]) begin
        resolve_index = WALKER_BITS'(w);
      end
    end
  end

  assign resolve_found = |resolve_match;
  assign resolve_allocate = resolve_valid && !resolve_found && free_found;
  assign resolve_joined = resolve_valid && (resolve_found || free_found);
  assign resolve_walker = resolve_found ? resolve_index : free_index;

  // fill responses, one held at a time
  logic                   response_valid;
  logic                   response_known;
  logic                   response_held;
  logic [WALKER_BITS-1:0] response_walker;
  logic                   response_error;
  logic [255:0]           response_line;

  // install register feeding the fill ops
  logic                   install_valid;
  logic                   install_write;
  logic                   install_cd;
  logic [WALKER_BITS-1:0] install_walker;
  logic [15:0]            install_sid;
  logic [19:0]            install_ssid;
  logic [95:0]            install_data;

  logic [3:0]   response_phase;
  logic [127:0] descriptor;
  logic         response_st;
  logic         response_s2;
  logic         response_cd;
  logic         response_failed;
  logic [2:0]   response_cause;
  logic         response_install;
  logic         go3;
  logic         consume3;
  logic [N-1:0] target3;

  assign response_phase = phase[slot(response_walker)];
  assign response_st = response_phase == ST_WAIT;
  assign response_s2 = response_phase == S2_WAIT;
  assign response_cd = response_phase == CD_WAIT;

  always_comb begin
    case (offset[slot(response_walker)])
      2'd0: descriptor = response_line[127:0];
      2'd1: descriptor = response_line[191:64];
      2'd2: descriptor = response_line[255:128];
      default: descriptor = {64'd0, response_line[255:192]};
    endcase
  end

  assign response_failed = response_error || !descriptor[0];
  assign response_cause = response_error ? 3'd4 : response_st ? 3'd1 : response_s2 ? 3'd3 : 3'd2;
  assign response_install = !response_failed && (response_st || response_cd);

  // Wait while stage 6 or a stage-2 result writes walkers, so that no walker merges onto a fetch in the cycle
  // in which that fetch's result is handed to the walkers merged on it.
  assign go3 = response_held && !take6 && !s2_result_valid && !result_valid && !(response_install && install_valid)
               && (response_st || response_s2 || response_cd);
  assign consume3 = go3 || (response_held && !(response_st || response_s2 || response_cd));

  for (genvar w = 0; w < N; w++) begin : g_target3
    assign target3[w] = (response_walker == WALKER_BITS'(w))
                        || (response_st && phase[w] == ST_MERGED && source[w] == response_walker)
                        || (response_s2 && phase[w] == S2_MERGED && source[w] == response_walker);
  end

  // fetch slots whose request has gone out on the fill port and whose response has not been taken
  logic [N-1:0] outstanding;

  // Every response taken clears the flag of the slot its id names, which for an unexpected one is clear already.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
    end else begin
      for (int w = 0; w < N; w++) begin
        if (fetch_issued && fill_req_id == 5'(w)) begin
          outstanding[w] <= 1'b1;
        end else if (fill_rsp_valid && fill_rsp_ready && fill_rsp_id == 5'(w)) begin
          outstanding[w] <= 1'b0;
        end
      end
    end
  end

  // A response whose id names no slot with an outstanding request is held for one cycle as unknown and then
  // dropped: the rest of the miss path sees only known responses.
  assign response_held = response_valid && response_known;
  assign fill_stray = response_valid && !response_known;
  assign fill_stray_id = response_walker;

  // the fill port opens one cycle after axi_bready, when the whole core is initialized
  logic initialized_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid <= 1'b0;
      fill_rsp_ready <= 1'b0;
      initialized_last <= 1'b0;
    end else begin
      initialized_last <= initialized;
      response_valid <= (response_held && !consume3) || (fill_rsp_valid && fill_rsp_ready);
      fill_rsp_ready <= initialized_last && !((response_held && !consume3) || (fill_rsp_valid && fill_rsp_ready));
    end
  end

  // captured whenever the register is free, so the valid input reaches only the valid flop
  always_ff @(posedge clk) begin
    if (fill_rsp_ready) begin
      response_walker <= WALKER_BITS'(fill_rsp_id);
      response_known <= fill_rsp_id < 5'(N) && outstanding[slot(WALKER_BITS'(fill_rsp_id))];
      response_error <= fill_rsp_err;
      response_line <= fill_rsp_data;
    end
  end

  // stage-2 lookups: the walker's fields are registered first and the IPA is added in the next cycle
  logic [N-1:0]           lookup_request;
  logic                   lookup_found;
  logic [WALKER_BITS-1:0] lookup_index;
  logic                   lookup_load;
  logic                   lookup_valid;
  logic [WALKER_BITS-1:0] lookup_walker;
  logic [43:0]            lookup_cdptr;
  logic [19:0]            lookup_ssid;
  logic [15:0]            lookup_vmid;
  logic                   issue6;
  logic                   s2_fill3;
  logic [43:0]            ipa_sum;

  for (genvar w = 0; w < N; w++) begin : g_lookup
    assign lookup_request[w] = phase[w] == S2_LOOKUP;
  end

  always_comb begin
    lookup_index = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (lookup_request[w]) begin
        lookup_index = WALKER_BITS'(w);
      end
    end
  end

  assign lookup_found = |lookup_request;
  assign s2_fill3 = go3 && response_s2 && !response_failed;
  // lookups leave at most every other cycle, so each result has seen the previous one applied before its
  // merge search
  logic issue6_last;
  assign issue6 = lookup_valid && !s2_fill3 && !issue6_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue6_last <= 1'b0;
    end else begin
      issue6_last <= issue6;
    end
  end
  assign lookup_load = lookup_found && (!lookup_valid || issue6);
  assign ipa_sum = lookup_cdptr + {24'd0, lookup_ssid};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= lookup_load || (lookup_valid && !issue6);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_walker <= lookup_index;
      lookup_cdptr <= cdptr[slot(lookup_index)];
      lookup_ssid <= ssid[slot(lookup_index)];
      lookup_vmid <= vmid[slot(lookup_index)];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_op_valid <= 1'b0;
    end else begin
      s2_op_valid <= s2_fill3 || issue6;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_fill3) begin
      s2_op_fill <= 1'b1;
      s2_op_walker <= response_walker;
      s2_op_vmid <= vmid[slot(response_walker)];
      s2_op_page <= ipa[slot(response_walker)][43:8];
      s2_op_ppn <= descriptor[47:12];
    end else begin
      s2_op_fill <= 1'b0;
      s2_op_walker <= lookup_walker;
      s2_op_vmid <= lookup_vmid;
      s2_op_page <= ipa_sum[43:8];
      s2_op_ppn <= descriptor[47:12];
    end
  end

  // stage-2 results: a miss merges onto a walker that fetches or holds the same entry. The search uses the
  // key that the stage-2 cache returns and is registered; its outcome is applied one cycle later, and fills
  // wait in both cycles, so no merge is missed.
  logic [WALKER_BITS-1:0] result_walker;
  logic [N-1:0]           s2_owner;
  logic [N-1:0]           s2_owner_q;
  logic                   result_hit;
  logic [35:0]            result_hit_ppn;
  logic                   result_owner_found;
  logic [WALKER_BITS-1:0] result_owner_index;
  logic                   result_owner_copy;
  logic [35:0]            result_ppn;
  logic [3:0]             phase6b;

  for (genvar w = 0; w < N; w++) begin : g_s2_owner
    assign s2_owner[w] = (s2_result_walker != WALKER_BITS'(w)) && busy[w] && (vmid[w] == s2_result_vmid)
                         && (ipa[w][43:8] == s2_result_page)
                         && (has_ppn[w] || phase[w] == S2_FETCH || phase[w] == S2_WAIT);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= s2_result_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_walker <= s2_result_walker;
    result_hit <= s2_result_hit;
    result_hit_ppn <= s2_result_ppn;
    s2_owner_q <= s2_owner;
  end

  always_comb begin
    result_owner_index = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (s2_owner_q[w]) begin
        result_owner_index = WALKER_BITS'(w);
      end
    end
  end

  assign result_owner_found = |s2_owner_q;
  assign result_owner_copy = has_ppn[slot(result_owner_index)];
  assign result_ppn = result_hit ? result_hit_ppn : ppn[slot(result_owner_index)];

  always_comb begin
    if (result_hit || (result_owner_found && result_owner_copy)) begin
      phase6b = CD_FETCH;
    end else if (result_owner_found) begin
      phase6b = S2_MERGED;
    end else begin
      phase6b = S2_FETCH;
    end
  end

  // fetch issue: the picked walker's operands are registered first and the address is added over the next two
  // cycles, the low 24 bits and their carry first
  logic [N-1:0]           fetch_request;
  logic                   fetch_found;
  logic [WALKER_BITS-1:0] fetch_index;
  logic                   load7;
  logic [3:0]             fetch_phase;
  logic [3:0]             phase7;
  logic                   stage_valid;
  logic [WALKER_BITS-1:0] stage_walker;
  logic [44:0]            stage_augend;
  logic [35:0]            stage_addend;
  logic                   stage_issue;
  logic [44:0]            fetch_augend;
  logic [35:0]            fetch_addend;
  logic [24:0]            low_sum;

  for (genvar w = 0; w < N; w++) begin : g_fetch
    assign fetch_request[w] = phase[w] == ST_FETCH || phase[w] == S2_FETCH || phase[w] == CD_FETCH;
  end

  gqr_pick #(
    .COUNT (N),
    .BITS  (WALKER_BITS)
  ) u_fetch_pick (
    .clk     (clk),
    .reset_n (reset_n),
    .request (fetch_request),
    .taken   (load7),
    .found   (fetch_found),
    .index   (fetch_index)
  );

  // The high half of the add ends at the request register, which loads only when empty, so the ready input
  // still reaches only its valid flop.
  logic                   sum_valid;
  logic                   sum_issue;
  logic [WALKER_BITS-1:0] sum_walker;
  logic [21:0]            sum_line_low;
  logic                   sum_carry;
  logic [20:0]            sum_augend_high;
  logic [11:0]            sum_addend_high;
  logic [1:0]             sum_offset;

  assign sum_issue = sum_valid && !fill_req_valid;
  assign stage_issue = stage_valid && (!sum_valid || sum_issue);
  assign load7 = fetch_found && (!stage_valid || stage_issue);
  assign fetch_phase = phase[slot(fetch_index)];

  always_comb begin
    if (fetch_phase == ST_FETCH) begin
      phase7 = ST_WAIT;
    end else if (fetch_phase == S2_FETCH) begin
      phase7 = S2_WAIT;
    end else begin
      phase7 = CD_WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= load7 || (stage_valid && !stage_issue);
    end
  end

  // byte address bits 47:3: stream-table base plus SID, stage-2 base plus IPA[47:12], CD pointer
  always_comb begin
    if (fetch_phase == ST_FETCH) begin
      fetch_augend = {st_base, 1'b0};
      fetch_addend = {19'd0, sid[slot(fetch_index)], 1'b0};
    end else if (fetch_phase == S2_FETCH) begin
      fetch_augend = {s2base[slot(fetch_index)], 9'd0};
      fetch_addend = ipa[slot(fetch_index)][43:8];
    end else begin
      fetch_augend = {ppn[slot(fetch_index)], ipa[slot(fetch_index)][7:0], 1'b0};
      fetch_addend = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (load7) begin
      stage_walker <= fetch_index;
      stage_augend <= fetch_augend;
      stage_addend <= fetch_addend;
    end
  end

  assign low_sum = {1'b0, stage_augend[23:0]} + {1'b0, stage_addend[23:0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sum_valid <= 1'b0;
      fill_req_valid <= 1'b0;
    end else begin
      sum_valid <= stage_issue || (sum_valid && !sum_issue);
      fill_req_valid <= sum_issue || (fill_req_valid && !fill_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_issue) begin
      sum_walker <= stage_walker;
      sum_line_low <= low_sum[23:2];
      sum_carry <= low_sum[24];
      sum_augend_high <= stage_augend[44:24];
      sum_addend_high <= stage_addend[35:24];
      sum_offset <= low_sum[1:0];
    end
    if (sum_issue) begin
      fill_req_addr <= {sum_augend_high + {9'd0, sum_addend_high} + {20'd0, sum_carry}, sum_line_low};
      fill_req_id <= 5'(sum_walker);
    end
  end

  assign fetch_issued = fill_req_valid && fill_req_ready;

  // probe issue for walkers taken by a record that found none free
  logic [N-1:0]           probe_request;
  logic                   probe_found;
  logic [WALKER_BITS-1:0] probe_index;
  logic                   load9;

  for (genvar w = 0; w < N; w++) begin : g_probe
    assign probe_request[w] = phase[w] == PROBE_ISSUE;
  end

  always_comb begin
    probe_index = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (probe_request[w]) begin
        probe_index = WALKER_BITS'(w);
      end
    end
  end

  assign probe_found = |probe_request;
  assign load9 = probe_found && (!probe_valid || probe_take);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= load9 || (probe_valid && !probe_take);
    end
  end

  always_ff @(posedge clk) begin
    if (load9) begin
      probe_sid <= sid[slot(probe_index)];
      probe_ssid <= ssid[slot(probe_index)];
      probe_walker <= probe_index;
    end
  end

  // install register: probe op, then write op; the cache keeps the data from the probe's stage 4
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      install_valid <= 1'b0;
      install_write <= 1'b0;
    end else if (go3 && response_install) begin
      install_valid <= 1'b1;
      install_write <= 1'b0;
    end else if (fill_op_take) begin
      install_valid <= !install_write;
      install_write <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (go3 && response_install) begin
      install_cd <= response_cd;
      install_walker <= response_walker;
      install_sid <= sid[slot(response_walker)];
      install_ssid <= ssid[slot(response_walker)];
      if (response_cd) begin
        install_data <= {38'd0, descriptor[111:76], descriptor[31:16], descriptor[13:8]};
      end else begin
        install_data <= {descriptor[127:84], descriptor[83:48], descriptor[31:16]};
      end
    end
  end

  assign fill_op_valid = install_valid;
  assign fill_op_write = install_write;
  assign fill_op_use_st = !install_cd;
  assign fill_op_use_cd = install_cd;
  assign fill_op_sid = install_sid;
  assign fill_op_ssid = install_ssid;
  assign fill_op_walker = install_walker;
  assign install_st_data = install_data;
  assign install_cd_data = install_data[57:0];

  // completion, one walker a cycle
  logic [N-1:0]           done_request;
  logic                   done_found;
  logic [WALKER_BITS-1:0] done_index;

  for (genvar w = 0; w < N; w++) begin : g_done
    assign done_request[w] = phase[w] == DONE && !install_pending[w];
  end

  always_comb begin
    done_index = '0;
    for (int w = N - 1; w >= 0; w--) begin
      if (done_request[w]) begin
        done_index = WALKER_BITS'(w);
      end
    end
  end

  assign done_found = |done_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= done_found;
    end
  end

  always_ff @(posedge clk) begin
    complete_walker <= done_index;
    complete_failed <= failed[slot(done_index)];
    complete_cause <= cause[slot(done_index)];
    complete_vmid <= vmid[slot(done_index)];
    complete_queue <= queue[slot(done_index)];
  end

  // write buses
  always_comb begin
    key_sid_bus = s6_sid;
    key_ssid_bus = s6_ssid;
    if (resolve_allocate) begin
      key_sid_bus = resolve_sid;
      key_ssid_bus = resolve_ssid;
    end
  end

  always_comb begin
    if (take6 && st_hit) begin
      st_vmid_bus = st_vmid;
      st_s2base_bus = st_s2base;
      st_cdptr_bus = st_cdptr;
    end else if (take6) begin
      st_vmid_bus = vmid[slot(owner_index)];
      st_s2base_bus = s2base[slot(owner_index)];
      st_cdptr_bus = cdptr[slot(owner_index)];
    end else begin
      st_vmid_bus = descriptor[31:16];
      st_s2base_bus = descriptor[83:48];
      st_cdptr_bus = descriptor[127:84];
    end
  end

  assign ipa_bus = ipa_sum;

  always_comb begin
    if (result_valid) begin
      ppn_bus = result_ppn;
    end else begin
      ppn_bus = descriptor[47:12];
    end
  end

  for (genvar w = 0; w < N; w++) begin : g_write
    logic take6_here;
    logic result_here;
    assign take6_here = take6 && target6 == WALKER_BITS'(w);
    assign result_here = result_valid && result_walker == WALKER_BITS'(w);
    assign key_write[w] = (allocate6 || resolve_allocate) && free_index == WALKER_BITS'(w);
    assign st_write[w] = (st_write6 && target6 == WALKER_BITS'(w))
                         || (go3 && response_st && !response_failed && target3[w]);
    assign ipa_write[w] = issue6 && lookup_walker == WALKER_BITS'(w);
    assign ppn_write[w] = (result_here && (result_hit || (result_owner_found && result_owner_copy)))
                          || (s2_fill3 && target3[w]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        phase[w] <= FREE;
        has_st[w] <= 1'b0;
        has_ppn[w] <= 1'b0;
        has_cd[w] <= 1'b0;
        failed[w] <= 1'b0;
        install_pending[w] <= 1'b0;
      end else begin
        if (take6_here) begin
          phase[w] <= phase6;
          has_st[w] <= st_hit || (owner_found && owner_copy);
          has_ppn[w] <= 1'b0;
          has_cd[w] <= cd_hit;
          failed[w] <= 1'b0;
          install_pending[w] <= 1'b0;
        end
        if (resolve_allocate && free_index == WALKER_BITS'(w)) begin
          phase[w] <= PROBE_ISSUE;
          has_st[w] <= 1'b0;
          has_ppn[w] <= 1'b0;
          has_cd[w] <= 1'b0;
          failed[w] <= 1'b0;
          install_pending[w] <= 1'b0;
        end
        if (fill_done && s6_walker == WALKER_BITS'(w)) begin
          if (s6_use_cd) begin
            phase[w] <= DONE;
          end else begin
            install_pending[w] <= 1'b0;
          end
        end
        if (go3 && target3[w]) begin
          if (response_failed) begin
            phase[w] <= DONE;
            failed[w] <= 1'b1;
          end else if (response_st) begin
            phase[w] <= has_cd[w] ? DONE : S2_LOOKUP;
            has_st[w] <= 1'b1;
            install_pending[w] <= response_walker == WALKER_BITS'(w);
          end else if (response_s2) begin
            phase[w] <= CD_FETCH;
            has_ppn[w] <= 1'b1;
          end else begin
            phase[w] <= CD_INSTALL;
            has_cd[w] <= 1'b1;
          end
        end
        if (lookup_load && lookup_index == WALKER_BITS'(w)) begin
          phase[w] <= S2_LOOKUP_WAIT;
        end
        if (result_here) begin
          phase[w] <= phase6b;
          has_ppn[w] <= result_hit || (result_owner_found && result_owner_copy);
        end
        if (load7 && fetch_index == WALKER_BITS'(w)) begin
          phase[w] <= phase7;
        end
        if (load9 && probe_index == WALKER_BITS'(w)) begin
          phase[w] <= PROBE_WAIT;
        end
        if (done_found && done_index == WALKER_BITS'(w)) begin
          phase[w] <= FREE;
          has_st[w] <= 1'b0;
          has_ppn[w] <= 1'b0;
          has_cd[w] <= 1'b0;
          failed[w] <= 1'b0;
          install_pending[w] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take6_here) begin
        source[w] <= owner_index;
        queue[w] <= cd_queue;
      end
      if (go3 && target3[w]) begin
        cause[w] <= response_cause;
        if (response_cd) begin
          queue[w] <= descriptor[13:8];
        end
      end
      if (result_here) begin
        source[w] <= result_owner_index;
      end
      if (sum_issue && sum_walker == WALKER_BITS'(w)) begin
        offset[w] <= sum_offset;
      end
    end
  end

  // walker state seen by the wait lists
  assign info_has_st = has_st[slot(info_walker)];
  assign info_vmid = vmid[slot(info_walker)];

  assign idle = !(|busy) && !response_held && !install_valid && !fill_req_valid && !probe_valid && !s2_op_valid
                && !complete_valid && !stage_valid && !sum_valid && !lookup_valid && !result_valid;

endmodule
