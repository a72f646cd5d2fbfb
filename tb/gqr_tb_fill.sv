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

  // inputs of the block change on the falling edge, half a cycle from the edge that samples them
  always @(negedge clk) begin
    fill_req_ready <= req_ready_q;
    fill_rsp_valid <= rsp_valid_q;
    fill_rsp_id <= rsp_id_q;
    fill_rsp_data <= rsp_data_q;
    fill_rsp_err <= rsp_err_q;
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

  function automatic void pick_response();
    int choice;
    int eligible;
    choice = -1;
    eligible = 0;
    for (int i = 0; i < slot_count; i++) begin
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
    end else begin
      bit taken;

      // request channel
      if (judge && last_req_valid && fill_req_valid !== 1'b1)
        fail("fill_req_valid fell before the request was taken");
      if (judge && last_req_valid && (fill_req_addr !== last_req_addr || fill_req_id !== last_req_id))
        fail("fill request changed before it was taken");
      if (judge && fill_req_valid === 1'b1 && req_ready_q) begin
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
      last_req_valid <= judge && fill_req_valid === 1'b1 && !req_ready_q;
      last_req_addr <= fill_req_addr;
      last_req_id <= fill_req_id;
      req_ready_q <= req_ready_percent >= 100 || draw(100) < req_ready_percent;

      // response channel
      taken = rsp_valid_q && fill_rsp_ready === 1'b1;
      if (taken) begin
        taken_at[slot_line[rsp_slot]] = cycle;
        busy[rsp_slot] = 1'b0;
        outstanding--;
        responses <= responses + 1;
      end
      if (!rsp_valid_q || taken) begin
        if (rsp_gap_percent > 0 && draw(100) < rsp_gap_percent)
          rsp_valid_q <= 1'b0;
        else
          pick_response();
      end
      outstanding_sum <= outstanding_sum + 64'(outstanding);
    end
  end
endmodule
