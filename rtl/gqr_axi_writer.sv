module gqr_axi_writer #(
  parameter int DEPTH = 3,
  parameter int PENDING_LIMIT = 127
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         initialized,
  input  logic         secure,

  // pipeline side
  output logic         stall,
  output logic         axi_idle,
  input  logic         write_valid,
  input  logic [5:0]   write_queue,
  input  logic [47:4]  write_addr,
  input  logic [127:0] write_data,
  output logic [6:0]   write_queue_pending,

  // responses to the register file
  output logic         response_valid,
  output logic         response_error,
  output logic [5:0]   response_queue,

  // write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,

  // write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  // write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // write buffer
  logic [5:0]            entry_queue [DEPTH];
  logic [47:5]           entry_addr [DEPTH];
  logic [127:0]          entry_data [DEPTH];
  logic [DEPTH-1:0]      entry_upper;
  logic [DEPTH-1:0]      fill_select;
  logic [DEPTH-1:0]      address_select;
  logic [DEPTH-1:0]      data_select;
  logic [DEPTH-1:0]      data_select_next;
  logic [DEPTH-1:0]      data_low_select;
  logic [DEPTH-1:0]      data_high_select;
  logic [DEPTH-1:0]      entry_upper_next;
  logic                  strobe_low;
  logic                  strobe_high;
  logic [COUNT_BITS-1:0] address_count;
  logic [COUNT_BITS-1:0] data_count;
  logic [COUNT_BITS-1:0] address_count_next;
  logic [COUNT_BITS-1:0] data_count_next;
  logic [COUNT_BITS-1:0] occupancy;
  logic                  push;
  logic                  address_pop;
  logic                  data_pop;

  // protection of the write address channel
  logic                  write_secure;

  // writes without a response
  logic [7:0]            pending;
  logic [7:0]            pending_next;

  // selected entries
  logic [5:0]            address_queue;
  logic [47:4]           address_line;
  logic [127:0]          data_low;
  logic [127:0]          data_high;

  assign push = write_valid && !stall;
  assign address_pop = axi_awvalid && axi_awready;
  assign data_pop = axi_wvalid && axi_wready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && fill_select[i]) begin
        entry_queue[i] <= write_queue;
        entry_addr[i] <= write_addr[47:5];
        entry_data[i] <= write_data;
      end
    end
  end

  // Each channel has its own count of entries still to send. An entry leaves the buffer when both have sent it,
  // and a data beat is offered only while its address is offered or has been taken.
  assign address_count_next = address_count + COUNT_BITS'(push) - COUNT_BITS'(address_pop);
  assign data_count_next = data_count + COUNT_BITS'(push) - COUNT_BITS'(data_pop);
  assign occupancy = (data_count > address_count) ? data_count : address_count;

  // The half of the data bus that carries a beat is chosen by select registers of its own, so that the data
  // outputs leave one gate after them.
  assign data_select_next = data_pop ? {data_select[DEPTH-2:0], data_select[DEPTH-1]} : data_select;

  // address bit 4 of each entry, kept apart with a reset so that the half selects are known from reset on
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_upper_next[i] = (push && fill_select[i]) ? write_addr[4] : entry_upper[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_select <= DEPTH'(1);
      address_select <= DEPTH'(1);
      data_select <= DEPTH'(1);
      entry_upper <= '0;
      data_low_select <= '0;
      data_high_select <= '0;
      strobe_low <= 1'b0;
      strobe_high <= 1'b0;
      address_count <= '0;
      data_count <= '0;
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
    end else begin
      if (push) begin
        fill_select <= {fill_select[DEPTH-2:0], fill_select[DEPTH-1]};
      end
      if (address_pop) begin
        address_select <= {address_select[DEPTH-2:0], address_select[DEPTH-1]};
      end
      data_select <= data_select_next;
      entry_upper <= entry_upper_next;
      data_low_select <= data_select_next & ~entry_upper_next;
      data_high_select <= data_select_next & entry_upper_next;
      strobe_low <= |(data_select_next & ~entry_upper_next);
      strobe_high <= |(data_select_next & entry_upper_next);
      address_count <= address_count_next;
      data_count <= data_count_next;
      axi_awvalid <= address_count_next != '0;
      axi_wvalid <= data_count_next != '0 && data_count_next >= address_count_next;
    end
  end

  // The stall looks only at registered state and at the push of this cycle, so that the ready inputs never reach
  // the pipeline. It rises when one more push could overflow the buffer or the pending counters.
  assign pending_next = pending + 8'(push) - 8'(response_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
      pending <= 8'd0;
      axi_idle <= 1'b0;
    end else begin
      stall <= (32'(occupancy) + 32'(push) >= DEPTH) || (32'(pending) + 32'(push) >= PENDING_LIMIT);
      pending <= pending_next;
      axi_idle <= pending_next == 8'd0;
    end
  end

  // address channel
  always_comb begin
    address_queue = '0;
    address_line = '0;
    data_low = '0;
    data_high = '0;
    for (int i = 0; i < DEPTH; i++) begin
      address_queue = address_queue | (entry_queue[i] & {6{address_select[i]}});
      address_line = address_line | ({entry_addr[i], entry_upper[i]} & {44{address_select[i]}});
      data_low = data_low | (entry_data[i] & {128{data_low_select[i]}});
      data_high = data_high | (entry_data[i] & {128{data_high_select[i]}});
    end
  end

  assign axi_awid = address_queue;
  assign axi_awaddr = {address_line, 4'd0};
  assign axi_awlen = 8'd0;
  assign axi_awsize = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot = {1'b0, !write_secure, 1'b0};
  assign axi_awqos = 4'd0;

  // SECURE from the register file, registered beside the port for the output budget
  always_ff @(posedge clk) begin
    write_secure <= secure;
  end

  // data channel
  assign axi_wdata = {data_high, data_low};
  assign axi_wstrb = {{16{strobe_high}}, {16{strobe_low}}};
  assign axi_wlast = 1'b1;

  // write responses, registered at the port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      axi_bready <= initialized;
      response_valid <= axi_bvalid && axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_bvalid && axi_bready) begin
      response_queue <= axi_bid;
      response_error <= axi_bresp != 2'b00;
    end
  end

  // writes of each queue without a response
  gqr_pending_writes u_pending_writes (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .issue             (push),
    .issue_queue       (write_queue),
    .issue_queue_count (write_queue_pending),
    .complete          (response_valid),
    .complete_queue    (response_queue)
  );

endmodule
