module gqr_tb_axi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         judge,
  input  logic         secure,
  input  logic         secure_known,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [47:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awlock,
  input  logic [3:0]   axi_awcache,
  input  logic [2:0]   axi_awprot,
  input  logic [3:0]   axi_awqos,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         write_seen,
  output logic [5:0]   write_id,
  output logic [47:0]  write_addr,
  output logic [255:0] write_data,
  output logic [31:0]  write_strb,
  output logic [63:0]  write_aw_cycle,
  output logic         response_seen,
  output logic [5:0]   response_id,
  output logic [1:0]   response_code
);
  import gqr_tb_pkg::*;

  typedef struct {
    logic [5:0] id;
    logic [47:0] addr;
    longint unsigned first_cycle;
  } address_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0] strb;
  } beat_t;

  typedef struct {
    logic [47:0] addr;
    logic [1:0] code;
    longint unsigned due;
  } response_t;

  // settings
  logic [63:0] random_state = 64'd3;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int aw_stall_every = 0;
  int aw_stall_length = 0;
  int w_stall_every = 0;
  int w_stall_length = 0;
  bit hold_w = 1'b0;
  bit hold_b = 1'b0;
  int b_latency = 2;
  int b_latency_spread = 0;
  int error_percent = 0;
  bit error_address [logic [47:0]];

  // state
  int queue_count = 64;
  address_t addresses [$];
  beat_t beats [$];
  response_t responses [64][$];
  longint unsigned cycle = 0;
  longint unsigned aw_count = 0;
  longint unsigned w_count = 0;
  longint unsigned b_count = 0;
  longint unsigned aw_secure = 0;
  longint unsigned aw_non_secure = 0;
  int writes_open = 0;
  longint unsigned aw_first_cycle = 0;
  logic last_aw_wait = 1'b0;
  logic last_w_wait = 1'b0;
  logic [5:0] last_awid = '0;
  logic [47:0] last_awaddr = '0;
  logic [7:0] last_awlen = '0;
  logic [2:0] last_awsize = '0;
  logic [1:0] last_awburst = '0;
  logic last_awlock = 1'b0;
  logic [3:0] last_awcache = '0;
  logic [2:0] last_awprot = '0;
  logic [3:0] last_awqos = '0;
  logic [255:0] last_wdata = '0;
  logic [31:0] last_wstrb = '0;
  logic [5:0] b_queue = '0;
  int errors = 0;

  logic awready_q = 1'b0;
  logic wready_q = 1'b0;
  logic bvalid_q = 1'b0;
  logic [5:0] bid_q = '0;
  logic [1:0] bresp_q = '0;

  // inputs of the block change on the falling edge, half a cycle from the edge that samples them
  always @(negedge clk) begin
    axi_awready <= awready_q;
    axi_wready <= wready_q;
    axi_bvalid <= bvalid_q;
    axi_bid <= bid_q;
    axi_bresp <= bresp_q;
  end

  function automatic int draw(int range);
    random_state = next_random(random_state);
    return int'(random_state[31:0] % 32'(range));
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR axi at %0t: %s", $realtime, text);
  endfunction

  function automatic int pending_responses();
    int count;
    count = 0;
    for (int i = 0; i < queue_count; i++)
      count += responses[i].size();
    return count;
  endfunction

  function automatic bit ready_draw(int percent, int every, int length);
    if (every > 0 && (cycle % longint'(every)) < longint'(length))
      return 1'b0;
    return percent >= 100 || draw(100) < percent;
  endfunction

  function automatic void pick_response();
    int choice;
    int eligible;
    choice = -1;
    eligible = 0;
    for (int i = 0; i < queue_count; i++) begin
      if (responses[i].size() > 0 && responses[i][0].due <= cycle) begin
        eligible++;
        if (draw(eligible) == 0)
          choice = i;
      end
    end
    if (choice >= 0 && !hold_b) begin
      response_t response;
      response = responses[choice].pop_front();
      bvalid_q <= 1'b1;
      bid_q <= 6'(choice);
      bresp_q <= response.code;
    end else begin
      bvalid_q <= 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    write_seen <= 1'b0;
    response_seen <= 1'b0;
    if (!rst_n) begin
      addresses.delete();
      beats.delete();
      for (int i = 0; i < queue_count; i++)
        responses[i].delete();
      writes_open = 0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      last_aw_wait <= 1'b0;
      last_w_wait <= 1'b0;
      aw_count <= 0;
      w_count <= 0;
      b_count <= 0;
    end else begin
      bit aw_take;
      bit w_take;
      longint unsigned aw_offered;

      // protocol of the address and data channels
      if (judge) begin
        if (axi_awvalid !== 1'b0 && axi_awvalid !== 1'b1)
          fail("axi_awvalid unknown");
        if (axi_wvalid !== 1'b0 && axi_wvalid !== 1'b1)
          fail("axi_wvalid unknown");
        if (last_aw_wait && (axi_awvalid !== 1'b1 || axi_awid !== last_awid || axi_awaddr !== last_awaddr
                             || axi_awlen !== last_awlen || axi_awsize !== last_awsize || axi_awburst !== last_awburst
                             || axi_awlock !== last_awlock || axi_awcache !== last_awcache
                             || axi_awprot !== last_awprot || axi_awqos !== last_awqos))
          fail($sformatf("write address withdrawn or changed before axi_awready (prot %0d, then %0d)", last_awprot,
                         axi_awprot));
        if (last_w_wait && (axi_wvalid !== 1'b1 || axi_wdata !== last_wdata || axi_wstrb !== last_wstrb))
          fail("write data withdrawn or changed before axi_wready");
        // the attributes and wlast are held to their values in every cycle, and the protection bits to the value
        // that CTRL.SECURE gives: Non-secure (bit 1) unless SECURE is 1
        if (axi_awlen !== 8'd0 || axi_awsize !== 3'd4 || axi_awburst !== 2'd1 || axi_awlock !== 1'b0
            || axi_awcache !== 4'b0011 || axi_awqos !== 4'd0 || axi_wlast !== 1'b1)
          fail($sformatf("write attributes len %0d size %0d burst %0d lock %0d cache %0d qos %0d last %0d",
                         axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awqos, axi_wlast));
        if (secure_known && axi_awprot !== {1'b0, !secure, 1'b0})
          fail($sformatf("axi_awprot %b with CTRL.SECURE %0d", axi_awprot, secure));
        if (!secure_known && axi_awprot !== 3'b000 && axi_awprot !== 3'b010)
          fail($sformatf("axi_awprot %b while CTRL.SECURE changes", axi_awprot));
        if (axi_awvalid === 1'b1 && axi_awaddr[3:0] !== 4'd0)
          fail($sformatf("write address %h not 16-byte aligned", axi_awaddr));
      end

      aw_take = judge && axi_awvalid === 1'b1 && awready_q;
      w_take = judge && axi_wvalid === 1'b1 && wready_q;
      aw_offered = aw_count + ((axi_awvalid === 1'b1) ? 1 : 0);
      if (judge && axi_wvalid === 1'b1 && w_count >= aw_offered)
        fail("write data offered before its address");
      if (judge && axi_awvalid === 1'b1 && !last_aw_wait)
        aw_first_cycle = cycle;

      // a data beat may be taken before its address, never offered before it
      if (aw_take) begin
        address_t entry;
        entry.id = axi_awid;
        entry.addr = axi_awaddr;
        entry.first_cycle = aw_first_cycle;
        addresses.push_back(entry);
        aw_count <= aw_count + 1;
        writes_open++;
        if (axi_awprot === 3'b000)
          aw_secure++;
        else
          aw_non_secure++;
      end
      if (w_take) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.strb = axi_wstrb;
        beats.push_back(beat);
        w_count <= w_count + 1;
      end
      if (addresses.size() > 0 && beats.size() > 0) begin
        address_t entry;
        beat_t beat;
        response_t response;
        logic [255:0] outside;
        entry = addresses.pop_front();
        beat = beats.pop_front();
        if (beat.strb !== (entry.addr[4] ? 32'hFFFF_0000 : 32'h0000_FFFF))
          fail($sformatf("write strobes %h for address %h", beat.strb, entry.addr));
        outside = entry.addr[4] ? {128'd0, beat.data[127:0]} : {beat.data[255:128], 128'd0};
        if (outside !== '0)
          fail($sformatf("write data outside its 16 bytes for address %h", entry.addr));
        write_seen <= 1'b1;
        write_id <= entry.id;
        write_addr <= entry.addr;
        write_data <= beat.data;
        write_strb <= beat.strb;
        write_aw_cycle <= entry.first_cycle;
        response.addr = entry.addr;
        response.code = 2'b00;
        if (error_address.exists(entry.addr) || (error_percent > 0 && draw(100) < error_percent))
          response.code = draw(2) == 0 ? 2'b10 : 2'b11;
        response.due = cycle + 64'(b_latency) + (b_latency_spread > 0 ? 64'(draw(b_latency_spread + 1)) : 64'd0);
        responses[entry.id].push_back(response);
      end
      last_aw_wait <= judge && axi_awvalid === 1'b1 && !awready_q;
      last_w_wait <= judge && axi_wvalid === 1'b1 && !wready_q;
      last_awid <= axi_awid;
      last_awaddr <= axi_awaddr;
      last_awlen <= axi_awlen;
      last_awsize <= axi_awsize;
      last_awburst <= axi_awburst;
      last_awlock <= axi_awlock;
      last_awcache <= axi_awcache;
      last_awprot <= axi_awprot;
      last_awqos <= axi_awqos;
      last_wdata <= axi_wdata;
      last_wstrb <= axi_wstrb;

      awready_q <= ready_draw(aw_ready_percent, aw_stall_every, aw_stall_length);
      wready_q <= !hold_w && ready_draw(w_ready_percent, w_stall_every, w_stall_length);

      // response channel
      if (bvalid_q && axi_bready === 1'b1) begin
        response_seen <= 1'b1;
        response_id <= bid_q;
        response_code <= bresp_q;
        b_count <= b_count + 1;
        writes_open--;
      end
      if (!bvalid_q || axi_bready === 1'b1)
        pick_response();
    end
  end
endmodule
