module gqr_queue_writer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stall,

  // staging slots
  output logic [7:0]   slot_free_count,
  output logic [6:0]   alloc_slot,
  output logic         alloc_valid,
  input  logic         alloc_take,
  input  logic         stg_write_valid,
  input  logic [6:0]   stg_write_slot,
  input  logic [127:0] stg_write_data,
  input  logic         drop_valid,
  input  logic [6:0]   drop_slot,

  // stage 7
  input  logic         p7_valid,
  input  logic [1:0]   p7_kind,
  input  logic [6:0]   p7_slot,
  input  logic [5:0]   p7_queue,
  input  logic [15:0]  p7_vmid,
  input  logic [15:0]  p7_sid,
  input  logic [19:0]  p7_ssid,
  input  logic         p7_write,
  input  logic [4:2]   p7_offset,
  input  logic [31:0]  p7_wdata,

  // initialization and state
  input  logic         mbist_active,
  input  logic         axi_idle,
  output logic         init_done,
  output logic         back_idle,

  // queue-state memories
  output logic         qs0_ren,
  output logic [5:0]   qs0_raddr,
  output logic         qs0_hold,
  input  logic [63:0]  qs0_rdata,
  output logic         qs0_wen,
  output logic [5:0]   qs0_waddr,
  output logic [63:0]  qs0_wdata,
  output logic         qs1_ren,
  output logic [5:0]   qs1_raddr,
  output logic         qs1_hold,
  input  logic [63:0]  qs1_rdata,
  output logic         qs1_wen,
  output logic [5:0]   qs1_waddr,
  output logic [63:0]  qs1_wdata,

  // staging memories
  output logic         stg0_ren,
  output logic [6:0]   stg0_raddr,
  output logic         stg0_hold,
  input  logic [63:0]  stg0_rdata,
  output logic         stg0_wen,
  output logic [6:0]   stg0_waddr,
  output logic [63:0]  stg0_wdata,
  output logic         stg1_ren,
  output logic [6:0]   stg1_raddr,
  output logic         stg1_hold,
  input  logic [63:0]  stg1_rdata,
  output logic         stg1_wen,
  output logic [6:0]   stg1_waddr,
  output logic [63:0]  stg1_wdata,

  // write master
  output logic         write_valid,
  output logic [5:0]   write_queue,
  output logic [47:4]  write_addr,
  output logic [127:0] write_data,
  input  logic [6:0]   write_queue_pending,

  // queue-register answer
  output logic         qreg_done,
  output logic [31:0]  qreg_rdata,

  // drops at the queue checks
  output logic         queue_drop,
  output logic         queue_error,
  output logic [2:0]   queue_error_cause,
  output logic [5:0]   queue_error_queue,
  output logic [15:0]  queue_error_sid,
  output logic [19:0]  queue_error_ssid
);

  localparam logic [1:0] KIND_QREG = 2'd1;

  typedef struct packed {
    logic        overflow;
    logic [15:0] drops;
    logic [15:0] cons;
    logic [15:0] widx;
    logic        enable;
    logic [3:0]  log2size;
    logic [15:0] vmid;
    logic [41:0] base;
  } queue_state_t;

  // stage registers
  logic         s8_valid;
  logic         s8_qreg;
  logic [6:0]   s8_slot;
  logic [5:0]   s8_queue;
  logic [15:0]  s8_vmid;
  logic [15:0]  s8_sid;
  logic [19:0]  s8_ssid;
  logic         s8_write;
  logic [4:2]   s8_offset;
  logic [31:0]  s8_wdata;

  logic         s9_valid;
  logic         s9_qreg;
  logic [6:0]   s9_slot;
  logic [5:0]   s9_queue;
  logic [15:0]  s9_vmid;
  logic [15:0]  s9_sid;
  logic [19:0]  s9_ssid;
  logic [4:2]   s9_offset;
  logic [31:0]  s9_wdata;
  logic         s9_from_s10;
  logic         s9_from_s11;
  logic         s9_set_base_low;
  logic         s9_set_base_high;
  logic         s9_set_config;
  logic         s9_set_cons;
  logic         s9_clear_status;

  logic         s10_valid;
  logic         s10_qreg;
  logic [6:0]   s10_slot;
  logic [5:0]   s10_queue;
  logic [15:0]  s10_sid;
  logic [19:0]  s10_ssid;
  logic [4:2]   s10_offset;
  logic         s10_accept;
  logic         s10_drop_disabled;
  logic         s10_drop_foreign;
  logic         s10_drop_full;
  logic [14:0]  s10_index;
  queue_state_t s10_state;

  queue_state_t s11_state;

  // initialization
  logic         init_active;
  logic [5:0]   init_queue;
  logic         mbist_active_last;

  // stage 9 logic
  queue_state_t memory_state;
  queue_state_t current;
  queue_state_t next_state;
  logic [15:0]  occupancy;
  logic [15:0]  size_limit;
  logic         full;
  logic         foreign;
  logic         message;
  logic         accept;
  logic         drop_disabled;
  logic         drop_foreign;
  logic         drop_full;

  // stage 10 logic
  logic         s10_leave;
  logic [31:0]  register_value;

  // queue-register answer
  logic         answer_valid;
  logic [31:0]  answer_value;
  logic [6:0]   answer_pending;

  // stage 8
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s8_valid <= 1'b0;
    end else if (!stall) begin
      s8_valid <= p7_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s8_qreg <= p7_kind == KIND_QREG;
      s8_slot <= p7_slot;
      s8_queue <= p7_queue;
      s8_vmid <= p7_vmid;
      s8_sid <= p7_sid;
      s8_ssid <= p7_ssid;
      s8_write <= p7_write;
      s8_offset <= p7_offset;
      s8_wdata <= p7_wdata;
    end
  end

  // stage 9
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s9_valid <= 1'b0;
    end else if (!stall) begin
      s9_valid <= s8_valid;
    end
  end

  // The queue-state read is sampled at the end of stage 7 and the write-back at the end of stage 9, and a read
  // and write of one address on one edge return the old word. A read therefore misses the write-backs of the two
  // ops ahead of it, which stage 9 takes from the stage 10 and 11 state registers.
  always_ff @(posedge clk) begin
    if (!stall) begin
      s9_qreg <= s8_qreg;
      s9_slot <= s8_slot;
      s9_queue <= s8_queue;
      s9_vmid <= s8_vmid;
      s9_sid <= s8_sid;
      s9_ssid <= s8_ssid;
      s9_offset <= s8_offset;
      s9_wdata <= s8_wdata;
      s9_from_s10 <= s9_valid && s9_queue == s8_queue;
      s9_from_s11 <= s10_valid && s10_queue == s8_queue;
      s9_set_base_low <= s8_qreg && s8_write && s8_offset == 3'd0;
      s9_set_base_high <= s8_qreg && s8_write && s8_offset == 3'd1;
      s9_set_config <= s8_qreg && s8_write && s8_offset == 3'd2;
      s9_set_cons <= s8_qreg && s8_write && s8_offset == 3'd4;
      s9_clear_status <= s8_qreg && s8_write && s8_offset == 3'd5 && s8_wdata[16];
    end
  end

  // queue state after bypass
  assign memory_state = {qs1_rdata[48:0], qs0_rdata[62:0]};

  always_comb begin
    if (s9_from_s10) begin
      current = s10_state;
    end else if (s9_from_s11) begin
      current = s11_state;
    end else begin
      current = memory_state;
    end
  end

  // queue checks: disabled, VMID, full
  assign occupancy = current.widx - current.cons;
  assign size_limit = 16'hFFFF << current.log2size;
  assign full = |(occupancy & size_limit);
  assign foreign = current.vmid != s9_vmid;
  assign message = s9_valid && !s9_qreg;
  assign drop_disabled = message && !current.enable;
  assign drop_foreign = message && current.enable && foreign;
  assign drop_full = message && current.enable && !foreign && full;
  assign accept = message && current.enable && !foreign && !full;

  always_comb begin
    next_state = current;
    if (s9_set_base_low) begin
      next_state.base[25:0] = s9_wdata[31:6];
    end
    if (s9_set_base_high) begin
      next_state.base[41:26] = s9_wdata[15:0];
    end
    if (s9_set_config) begin
      next_state.enable = s9_wdata[0];
      next_state.log2size = s9_wdata[7:4];
      next_state.vmid = s9_wdata[31:16];
    end
    if (s9_set_cons) begin
      next_state.cons = s9_wdata[15:0];
    end
    if (s9_clear_status) begin
      next_state.drops = 16'd0;
      next_state.overflow = 1'b0;
    end
    if (accept) begin
      next_state.widx = current.widx + 16'd1;
    end
    if (drop_full) begin
      next_state.drops = current.drops + {15'd0, ~&current.drops};
      next_state.overflow = 1'b1;
    end
  end

  // queue-state memories
  assign qs0_ren = p7_valid && !stall;
  assign qs0_raddr = p7_queue;
  assign qs0_hold = stall;
  assign qs0_wen = init_active || (s9_valid && !stall);
  assign qs0_waddr = init_active ? init_queue : s9_queue;
  assign qs0_wdata = {1'b0, next_state[62:0]} & {64{!init_active}};
  assign qs1_ren = qs0_ren;
  assign qs1_raddr = p7_queue;
  assign qs1_hold = stall;
  assign qs1_wen = qs0_wen;
  assign qs1_waddr = qs0_waddr;
  assign qs1_wdata = {15'd0, next_state[111:63]} & {64{!init_active}};

  // stage 10
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s10_valid <= 1'b0;
    end else if (!stall) begin
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s10_qreg <= s9_qreg;
      s10_slot <= s9_slot;
      s10_queue <= s9_queue;
      s10_sid <= s9_sid;
      s10_ssid <= s9_ssid;
      s10_offset <= s9_offset;
      s10_accept <= accept;
      s10_drop_disabled <= drop_disabled;
      s10_drop_foreign <= drop_foreign;
      s10_drop_full <= drop_full;
      s10_index <= current.widx[14:0] & ~size_limit[14:0];
      s10_state <= next_state;
      s11_state <= s10_state;
    end
  end

  assign s10_leave = s10_valid && !stall;

  // write address and data
  assign write_valid = s10_valid && s10_accept;
  assign write_queue = s10_queue;
  assign write_addr = {s10_state.base, 2'd0} + {29'd0, s10_index};
  assign write_data = {stg1_rdata, stg0_rdata};

  // staging memories
  assign stg0_ren = s8_valid && !s8_qreg && !stall;
  assign stg0_raddr = s8_slot;
  assign stg0_hold = stall;
  assign stg0_wen = stg_write_valid;
  assign stg0_waddr = stg_write_slot;
  assign stg0_wdata = stg_write_data[63:0];
  assign stg1_ren = stg0_ren;
  assign stg1_raddr = s8_slot;
  assign stg1_hold = stall;
  assign stg1_wen = stg_write_valid;
  assign stg1_waddr = stg_write_slot;
  assign stg1_wdata = stg_write_data[127:64];

  // queue-register read data
  always_comb begin
    case (s10_offset)
      3'd0: register_value = {s10_state.base[25:0], 6'd0};
      3'd1: register_value = {16'd0, s10_state.base[41:26]};
      3'd2: register_value = {s10_state.vmid, 8'd0, s10_state.log2size, 3'd0, s10_state.enable};
      3'd4: register_value = {16'd0, s10_state.cons};
      3'd5: register_value = {15'd0, s10_state.overflow, s10_state.drops};
      default: register_value = {16'd0, s10_state.widx};
    endcase
  end

  // The producer index is the write index less the writes of the queue without a response. The pending count
  // comes through a 64-way select in the write master, so the subtraction is left to the cycle after stage 10.
  always_ff @(posedge clk) begin
    if (s10_leave && s10_qreg) begin
      answer_value <= register_value;
      answer_pending <= write_queue_pending & {7{s10_offset == 3'd3}};
    end
  end

  assign qreg_rdata = {answer_value[31:16], answer_value[15:0] - {9'd0, answer_pending}};
  assign qreg_done = answer_valid;

  // events of ops leaving stage 10
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
      queue_drop <= 1'b0;
      queue_error <= 1'b0;
    end else begin
      answer_valid <= s10_leave && s10_qreg;
      queue_drop <= s10_leave && (s10_drop_disabled || s10_drop_foreign || s10_drop_full);
      queue_error <= s10_leave && (s10_drop_disabled || s10_drop_foreign);
    end
  end

  always_ff @(posedge clk) begin
    if (s10_leave && (s10_drop_disabled || s10_drop_foreign)) begin
      queue_error_cause <= s10_drop_disabled ? 3'd6 : 3'd5;
      queue_error_queue <= s10_queue;
      queue_error_sid <= s10_sid;
      queue_error_ssid <= s10_ssid;
    end
  end

  // staging allocation
  gqr_slot_pool u_slot_pool (
    .clk            (clk),
    .reset_n        (reset_n),
    .take           (alloc_take),
    .alloc_slot     (alloc_slot),
    .alloc_valid    (alloc_valid),
    .free_count     (slot_free_count),
    .release_a      (s10_leave && !s10_qreg),
    .release_a_slot (s10_slot),
    .release_b      (drop_valid),
    .release_b_slot (drop_slot)
  );

  // initialization after reset and after the memory test
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_queue <= 6'd0;
      mbist_active_last <= 1'b0;
    end else begin
      mbist_active_last <= mbist_active;
      if (init_active) begin
        init_queue <= init_queue + 6'd1;
        init_active <= init_queue != 6'd63;
      end else if (mbist_active_last && !mbist_active) begin
        init_active <= 1'b1;
      end
    end
  end

  assign init_done = !init_active;

  // idle as of the previous cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      back_idle <= 1'b0;
    end else begin
      back_idle <= !(p7_valid || s8_valid || s9_valid || s10_valid) && axi_idle;
    end
  end

endmodule
