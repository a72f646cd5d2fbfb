module gqr_tb_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [47:5]  fill_req_addr,
  input  logic [4:0]   fill_req_id,
  output logic         fill_rsp_valid,
  input  logic         fill_rsp_ready,
  output logic [4:0]   fill_rsp_id,
  output logic [255:0] fill_rsp_data,
  output logic         fill_rsp_err
);
  import gqr_tb_pkg::*;

  // settings
  logic [63:0] random_state = 64'd2;
  int latency = 20;
  int latency_spread = 0;
  int req_ready_percent = 100;
  int rsp_gap_percent = 0;
  bit hold_line_active = 1'b0;
  logic [42:0] hold_line = '0;
  bit held_lines [logic [42:0]];
  bit hold_all = 1'b0;
  bit read_at_request = 1'b0;

  // fetch slots as seen from the port
  int slot_count = MISS_ENTRIES;
  bit busy [MISS_ENTRIES];
  logic [42:0] slot_line [MISS_ENTRIES];
  longint unsigned slot_due [MISS_ENTRIES];
  logic [255:0] slot_data [MISS_ENTRIES];

  // statistics
  longint unsigned cycle = 0;
  longint unsigned requests = 0;
  longint unsigned responses = 0;
  int outstanding = 0;
  longint unsigned outstanding_sum = 0;
  longint unsigned taken_at [logic [42:0]];
  longint unsigned requested_at [logic [42:0]];
  int request_count [logic [42:0]];
  int errors = 0;

  logic req_ready_q = 1'b0;
  logic rsp_valid_q = 1'b0;
  logic [4:0] rsp_id_q = '0;
  logic [255:0] rsp_data_q = '0;
  logic rsp_err_q = 1'b0;
  logic [4:0] rsp_slot = '0;
  logic last_req_valid = 1'b0;
  logic [47:5] last_req_addr = '0;
  logic [4:0] last_req_id = '0;

  // unexpected responses, offered between the normal ones: a given id, a slot with no request outstanding, the
  // response just taken once more, the slot of a request that still waits for fill_req_ready, the last response of
  // that slot once more, or a given id with given data; and given data for a slot whose request has been taken
  int stray_kind [$];
  logic [4:0] stray_id [$];
  logic [255:0] stray_data [$];
  bit stray_error [$];
  logic [255:0] stray_line = '0;
  longint unsigned strays = 0;
  logic rsp_stray_q = 1'b0;
  logic fill_rsp_stray = 1'b0;
  bit stray_last = 1'b0;
  bit stray_taken_1 = 1'b0;
  bit stray_taken_2 = 1'b0;
  bit taken_1 = 1'b0;
  bit hold_requests = 1'b0;
  logic [4:0] repeat_id = '0;
  logic [255:0] repeat_data = '0;
  logic repeat_err = 1'b0;
  bit answered [MISS_ENTRIES];
  logic [255:0] answer_data [MISS_ENTRIES];
  bit answer_err [MISS_ENTRIES];

  // real responses offered before, in or after their request's handshake cycle
  logic rsp_judged_q = 1'b0;
  int judged_kind = 0;
  longint unsigned judged_request = 0;
  bit early_offered = 1'b0;
  bit early_armed = 1'b0;
  bit ready_low_1 = 1'b0;
  bit next_released = 1'b0;
  logic [4:0] next_id = '0;
  bit release_requests = 1'b0;
  longint unsigned judged_done = 0;
  int early_used = 0;
  int early_discarded = 0;
  int same_discarded = 0;
  int same_late = 0;
  int next_used = 0;
  int next_late = 0;

  // Inputs of the block change on the falling edge, half a cycle from the edge that samples them. The request of an
  // early response is let go only in a cycle with fill_rsp_ready low, so the response cannot be taken with it.
  always @(negedge clk) begin
    fill_req_ready <= req_ready_q || (early_armed && fill_rsp_ready === 1'b0);
    fill_rsp_valid <= rsp_valid_q;
    fill_rsp_id <= rsp_id_q;
    fill_rsp_data <= rsp_data_q;
    fill_rsp_err <= rsp_err_q;
    fill_rsp_stray <= rsp_valid_q && (rsp_stray_q || (rsp_judged_q && (rsp_id_q >= MISS_ENTRIES || !busy[rsp_id_q])));
  end

  function automatic int draw(int range);
    random_state = next_random(random_state);
    return int'(random_state[31:0] % 32'(range));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR fill at %0t: %s", $realtime, text);
  endfunction

  function automatic bit busy_line(logic [42:0] line);
    for (int i = 0; i < slot_count; i++)
      if (busy[i] && slot_line[i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // the cycle in which the last response for a line was taken
  function automatic longint unsigned taken_cycle(logic [42:0] line);
    if (taken_at.exists(line))
      return taken_at[line];
    return 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic int requests_of(logic [42:0] line);
    if (request_count.exists(line))
      return request_count[line];
    return 0;
  endfunction

  function automatic longint unsigned requested_cycle(logic [42:0] line);
    if (requested_at.exists(line))
      return requested_at[line];
    return 64'd0;
  endfunction

  function automatic void push_stray(int kind, logic [4:0] id);
    stray_kind.push_back(kind);
    stray_id.push_back(id);
    stray_data.push_back('0);
    stray_error.push_back(1'b0);
  endfunction

  function automatic void push_old_response(logic [4:0] id, logic [255:0] data, bit error);
    stray_kind.push_back(STRAY_OLD);
    stray_id.push_back(id);
    stray_data.push_back(data);
    stray_error.push_back(error);
  endfunction

  function automatic void pop_stray();
    void'(stray_kind.pop_front());
    void'(stray_id.pop_front());
    void'(stray_data.pop_front());
    void'(stray_error.pop_front());
  endfunction

  // a request offered and not taken in this cycle, whose slot has no request outstanding
  function automatic bit request_waiting();
    return fill_req_valid === 1'b1 && fill_req_ready !== 1'b1 && fill_req_id < MISS_ENTRIES && !busy[fill_req_id];
  endfunction

  function automatic bit judged_head();
    return stray_kind.size() > 0 && stray_kind[0] >= RESPONSE_EARLY && stray_kind[0] <= RESPONSE_NEXT_CYCLE;
  endfunction

  function automatic void push_stale(logic [4:0] id, logic [255:0] data, bit error);
    stray_kind.push_back(RESPONSE_STALE);
    stray_id.push_back(id);
    stray_data.push_back(data);
    stray_error.push_back(error);
  endfunction

  function automatic void offer_real(logic [4:0] id, logic [42:0] line, int kind);
    rsp_valid_q <= 1'b1;
    rsp_judged_q <= 1'b1;
    rsp_id_q <= id;
    rsp_slot <= id;
    rsp_data_q <= tables.read_line(line);
    rsp_err_q <= tables.line_has_error(line);
    judged_kind = kind;
  endfunction

  // 0: nothing offered, a normal response may go; 1: offered; 2: the port stays empty for a cycle
  // An early response goes while a used response waits in the block's response register (fill_rsp_ready low in this
  // cycle and the one before), so that fill_rsp_ready can still be low when its request is let go.
  function automatic int offer_judged();
    case (stray_kind[0])
      RESPONSE_EARLY: begin
        if (fill_rsp_ready !== 1'b0 || !ready_low_1 || !request_waiting())
          return 0;
        offer_real(fill_req_id, fill_req_addr, RESPONSE_EARLY);
        early_offered = 1'b1;
      end
      RESPONSE_SAME_CYCLE: begin
        if (fill_req_valid !== 1'b1 || fill_req_ready === 1'b1)
          return 0;
        if (rsp_valid_q || fill_rsp_ready !== 1'b1 || !request_waiting())
          return 2;
        offer_real(fill_req_id, fill_req_addr, RESPONSE_SAME_CYCLE);
        judged_request = cycle + 1;
        release_requests = 1'b1;
      end
      default: begin
        if (!next_released) begin
          if (fill_req_valid !== 1'b1 || fill_req_ready === 1'b1)
            return 0;
          if (rsp_valid_q || fill_rsp_ready !== 1'b1 || !request_waiting())
            return 2;
          next_released = 1'b1;
          next_id = fill_req_id;
          release_requests = 1'b1;
          return 2;
        end
        next_released = 1'b0;
        if (fill_req_valid !== 1'b1 || fill_req_ready !== 1'b1 || fill_req_id != next_id) begin
          fail("the request released for a response in the cycle after its handshake was not taken");
          pop_stray();
          return 0;
        end
        offer_real(next_id, fill_req_addr, RESPONSE_NEXT_CYCLE);
        judged_request = cycle;
      end
    endcase
    pop_stray();
    return 1;
  endfunction

  function automatic void judged_taken(bit unexpected);
    judged_done++;
    case (judged_kind)
      RESPONSE_EARLY: begin
        if (unexpected)
          early_discarded++;
        else
          early_used++;
      end
      RESPONSE_SAME_CYCLE: begin
        if (unexpected && cycle == judged_request)
          same_discarded++;
        else if (unexpected)
          fail("a response offered in its request's handshake cycle was taken before it");
        else
          same_late++;
      end
      default: begin
        if (unexpected)
          fail("a response offered after its request's handshake was judged unexpected by the bench");
        else if (cycle == judged_request + 1)
          next_used++;
        else
          next_late++;
      end
    endcase
  endfunction

  function automatic bit response_due();
    if (hold_all)
      return 1'b0;
    for (int i = 0; i < slot_count; i++)
      if (busy[i] && slot_due[i] <= cycle && !(hold_line_active && slot_line[i] == hold_line)
          && !held_lines.exists(slot_line[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit idle_slot();
    for (int i = 0; i < slot_count; i++)
      if (!busy[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // A stray goes when its kind can be served and no normal response is due behind another stray. One that names a
  // slot below MISS_ENTRIES holds fill_req_ready low until it is taken, so that its slot gets no request meanwhile.
  function automatic bit offer_stray(bit took_normal);
    int kind;
    logic [4:0] id;
    logic [255:0] data;
    bit error;
    if (stray_kind.size() == 0 || (stray_last && response_due()))
      return 1'b0;
    kind = stray_kind[0];
    id = stray_id[0];
    data = kind == STRAY_REPEAT ? repeat_data : stray_line;
    error = kind == STRAY_REPEAT ? repeat_err : 1'(strays % 3 == 1);
    case (kind)
      STRAY_IDLE: begin
        if (!idle_slot())
          return 1'b0;
        do id = 5'(draw(slot_count)); while (busy[id]);
      end
      STRAY_WAITING: begin
        if (fill_req_valid !== 1'b1 || fill_req_id >= MISS_ENTRIES || busy[fill_req_id])
          return 1'b0;
        id = fill_req_id;
      end
      STRAY_REPEAT: begin
        if (!took_normal || busy[repeat_id])
          return 1'b0;
        id = repeat_id;
      end
      STRAY_AGAIN: begin
        if (!request_waiting() || !answered[fill_req_id])
          return 1'b0;
        id = fill_req_id;
        data = answer_data[id];
        error = answer_err[id];
      end
      STRAY_OLD: begin
        if (id < MISS_ENTRIES && busy[id])
          return 1'b0;
        data = stray_data[0];
        error = stray_error[0];
      end
      RESPONSE_STALE: begin
        if (!busy[id])
          return 1'b0;
        rsp_valid_q <= 1'b1;
        rsp_id_q <= id;
        rsp_slot <= id;
        rsp_data_q <= stray_data[0];
        rsp_err_q <= stray_error[0];
        pop_stray();
        return 1'b1;
      end
      default: begin
        if (id < MISS_ENTRIES && busy[id])
          return 1'b0;
      end
    endcase
    pop_stray();
    rsp_valid_q <= 1'b1;
    rsp_stray_q <= 1'b1;
    rsp_id_q <= id;
    rsp_data_q <= data;
    rsp_err_q <= error;
    hold_requests = id < MISS_ENTRIES;
    return 1'b1;
  endfunction

  function automatic void pick_response();
    int choice;
    int eligible;
    choice = -1;
    eligible = 0;
    for (int i = 0; i < slot_count && !hold_all; i++) begin
      if (busy[i] && slot_due[i] <= cycle && !(hold_line_active && slot_line[i] == hold_line)
          && !held_lines.exists(slot_line[i])) begin
        eligible++;
        if (draw(eligible) == 0)
          choice = i;
      end
    end
    if (choice >= 0) begin
      rsp_valid_q <= 1'b1;
      rsp_id_q <= 5'(choice);
      rsp_slot <= 5'(choice);
      rsp_data_q <= read_at_request ? slot_data[choice] : tables.read_line(slot_line[choice]);
      rsp_err_q <= tables.line_has_error(slot_line[choice]);
    end else begin
      rsp_valid_q <= 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      for (int i = 0; i < slot_count; i++)
        busy[i] = 1'b0;
      outstanding = 0;
      requests <= 0;
      responses <= 0;
      req_ready_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      rsp_err_q <= 1'b0;
      last_req_valid <= 1'b0;
      stray_kind.delete();
      stray_id.delete();
      stray_data.delete();
      stray_error.delete();
      for (int i = 0; i < slot_count; i++)
        answered[i] = 1'b0;
      rsp_stray_q <= 1'b0;
      rsp_judged_q <= 1'b0;
      early_offered = 1'b0;
      early_armed = 1'b0;
      ready_low_1 <= 1'b0;
      next_released = 1'b0;
      release_requests = 1'b0;
      stray_last <= 1'b0;
      stray_taken_1 <= 1'b0;
      stray_taken_2 <= 1'b0;
      taken_1 <= 1'b0;
      hold_requests = 1'b0;
    end else begin
      bit taken;

      // request channel
      if (judge && last_req_valid && fill_req_valid !== 1'b1)
        fail("fill_req_valid fell before the request was taken");
      if (judge && last_req_valid && (fill_req_addr !== last_req_addr || fill_req_id !== last_req_id))
        fail("fill request changed before it was taken");
      if (judge && fill_req_valid === 1'b1 && fill_req_ready === 1'b1) begin
        if (fill_req_id >= MISS_ENTRIES)
          fail($sformatf("fill_req_id %0d beyond the fetch slots", fill_req_id));
        else if (busy[fill_req_id])
          fail($sformatf("fill slot %0d reused before its response", fill_req_id));
        else begin
          busy[fill_req_id] = 1'b1;
          slot_line[fill_req_id] = fill_req_addr;
          slot_due[fill_req_id] = cycle + 64'(latency) + (latency_spread > 0 ? 64'(draw(latency_spread + 1)) : 64'd0);
          requested_at[fill_req_addr] = cycle;
          slot_data[fill_req_id] = tables.read_line(fill_req_addr);
          if (request_count.exists(fill_req_addr))
            request_count[fill_req_addr]++;
          else
            request_count[fill_req_addr] = 1;
          outstanding++;
        end
        requests <= requests + 1;
      end
      if (judge && fill_req_valid !== 1'b0 && fill_req_valid !== 1'b1)
        fail("fill_req_valid unknown");
      last_req_valid <= judge && fill_req_valid === 1'b1 && fill_req_ready !== 1'b1;
      last_req_addr <= fill_req_addr;
      last_req_id <= fill_req_id;
      req_ready_q <= req_ready_percent >= 100 || draw(100) < req_ready_percent;

      // response channel
      taken = rsp_valid_q && fill_rsp_ready === 1'b1;
      // an unexpected response holds the port for the one cycle after it is taken
      if (judge && stray_taken_1 && fill_rsp_ready !== 1'b0)
        fail("fill_rsp_ready high in the cycle after an unexpected response was taken");
      if (judge && taken_1 && fill_rsp_ready !== 1'b0)
        fail("fill_rsp_ready high in the cycle after a response was taken");
      if (judge && stray_taken_2 && fill_rsp_ready !== 1'b1)
        fail("fill_rsp_ready not high again two cycles after an unexpected response was taken");
      stray_taken_1 <= taken && fill_rsp_stray;
      stray_taken_2 <= stray_taken_1;
      taken_1 <= taken;
      if (taken && fill_rsp_stray) begin
        strays <= strays + 1;
        hold_requests = 1'b0;
      end else if (taken) begin
        taken_at[slot_line[rsp_slot]] = cycle;
        busy[rsp_slot] = 1'b0;
        outstanding--;
        responses <= responses + 1;
        repeat_id = rsp_id_q;
        repeat_data = rsp_data_q;
        repeat_err = rsp_err_q;
        answered[rsp_slot] = 1'b1;
        answer_data[rsp_slot] = rsp_data_q;
        answer_err[rsp_slot] = rsp_err_q;
      end
      if (taken && rsp_judged_q)
        judged_taken(fill_rsp_stray);

      // the request of an early response may go in the second cycle of the offer only
      if (early_armed || (taken && rsp_judged_q))
        early_offered = 1'b0;
      early_armed = early_offered;

      if (!rsp_valid_q || taken) begin
        int judged;
        rsp_stray_q <= 1'b0;
        rsp_judged_q <= 1'b0;
        stray_last <= 1'b0;
        judged = judged_head() ? offer_judged() : 0;
        if (judged == 2)
          rsp_valid_q <= 1'b0;
        else if (judged == 1)
          ;
        else if (!judged_head() && offer_stray(taken && !fill_rsp_stray))
          stray_last <= 1'b1;
        else if (rsp_gap_percent > 0 && draw(100) < rsp_gap_percent)
          rsp_valid_q <= 1'b0;
        else
          pick_response();
      end
      // An early response follows a used response, so requests go while none is outstanding.
      if (hold_requests || early_offered || (stray_kind.size() > 0 && stray_kind[0] == STRAY_AGAIN)
          || (judged_head() && !(stray_kind[0] == RESPONSE_EARLY && outstanding == 0)))
        req_ready_q <= 1'b0;
      if (release_requests)
        req_ready_q <= 1'b1;
      release_requests = 1'b0;
      ready_low_1 <= fill_rsp_ready === 1'b0;
      outstanding_sum <= outstanding_sum + 64'(outstanding);
    end
  end
endmodule
