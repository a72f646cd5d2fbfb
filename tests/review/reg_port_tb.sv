`timescale 1ns/1fs

module reg_port_tb;

  real clk_ns = 0.909;
  real reg_ns = 5.0;
  int accesses_wanted = 3000;
  int errors = 0;
  int random_state = 1;

  function automatic int draw(int low, int high);
    return low + int'($unsigned($random(random_state)) % (high - low + 1));
  endfunction

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_reset_n = 1'b0;
  logic reg_reset_n = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b1;
  logic [11:2] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  logic        core_ready = 1'b0;
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done = 1'b0;
  logic [31:0] access_rdata = '0;
  logic        access_err = 1'b0;

  gqr_reg_port u_port (
    .reg_clk      (reg_clk),
    .reg_reset_n  (reg_reset_n),
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .core_ready   (core_ready),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_err   (access_err)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 12)
      $display("REVIEW ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // clocks, the register clock at a phase that drifts against clk
  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("reg_ns=%f", reg_ns));
    void'($value$plusargs("accesses=%d", accesses_wanted));
    void'($value$plusargs("seed=%d", random_state));
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.1;
    #(1.37 + 0.001 * draw(0, 999));
    forever #(reg_ns / 2.0) reg_clk = ~reg_clk;
  end

  // register file model
  // a core reset starts a new epoch, so a write carried out before it counts as lost
  int epoch = 0;
  int executed_epoch [int];
  int executions [int];
  int init_left = 0;
  int busy_left = -1;
  logic [31:0] taken_wdata;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
      access_done <= 1'b0;
      busy_left = -1;
      init_left = draw(3, 220);
    end else begin
      access_done <= 1'b0;
      if (init_left > 0)
        init_left--;
      core_ready <= init_left == 0;
      if (access_valid) begin
        if (busy_left >= 0)
          fail("access_valid while the model still works on an access");
        taken_wdata = access_wdata;
        busy_left = (draw(0, 9) == 0) ? draw(20, 300) : draw(0, 6);
      end else if (busy_left > 0) begin
        busy_left--;
      end else if (busy_left == 0) begin
        busy_left = -1;
        access_done <= 1'b1;
        access_rdata <= taken_wdata;
        executed_epoch[int'(taken_wdata)] = epoch;
        executions[int'(taken_wdata)] = executions.exists(int'(taken_wdata)) ? executions[int'(taken_wdata)] + 1 : 1;
      end
    end
  end

  // requester on the falling edge, next access at once
  typedef enum {IDLE, REQUEST, RELEASE} phase_t;
  phase_t phase = IDLE;
  int serial = 0;
  int answered = 0;
  int aborted = 0;
  int waited = 0;
  int acked_epoch [int];
  int acked [$];

  always @(negedge reg_clk) begin
    if (!reg_reset_n) begin
      if (phase != IDLE)
        aborted++;
      reg_req <= 1'b0;
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          serial++;
          reg_addr <= 10'(serial);
          reg_wdata <= serial;
          reg_req <= 1'b1;
          waited <= 0;
          phase <= REQUEST;
        end
        REQUEST: begin
          waited <= waited + 1;
          if (reg_ack) begin
            if (reg_rdata != reg_wdata)
              fail($sformatf("access %0d acknowledged with the answer of access %0d (core reset %0.1f to %0.1f ns, register reset %0.1f to %0.1f ns)",
                             reg_wdata, reg_rdata, core_reset_from, core_reset_to, register_reset_from, register_reset_to));
            acked_epoch[int'(reg_wdata)] = epoch;
            acked.push_back(int'(reg_wdata));
            answered++;
            reg_req <= 1'b0;
            phase <= RELEASE;
          end else if (waited > 2000) begin
            fail($sformatf("access %0d not acknowledged after 2000 cycles", reg_wdata));
            $finish;
          end
        end
        default: begin
          if (!reg_ack)
            phase <= IDLE;
        end
      endcase
    end
  end

  // resets, random and timed against the handshake
  realtime core_reset_from = 0;
  realtime core_reset_to = 0;
  realtime register_reset_from = 0;
  realtime register_reset_to = 0;

  task automatic core_reset(int cycles);
    @(negedge clk);
    core_reset_n = 1'b0;
    core_reset_from = $realtime;
    epoch++;
    repeat (cycles) @(negedge clk);
    core_reset_n = 1'b1;
    core_reset_to = $realtime;
  endtask

  task automatic register_reset(int cycles);
    @(negedge reg_clk);
    reg_reset_n = 1'b0;
    register_reset_from = $realtime;
    repeat (cycles) @(negedge reg_clk);
    reg_reset_n = 1'b1;
    register_reset_to = $realtime;
  endtask

  int core_resets = 0;
  int register_resets = 0;

  initial begin
    repeat (4) @(negedge reg_clk);
    reg_reset_n = 1'b1;
    @(negedge clk);
    core_reset_n = 1'b1;
    while (answered < accesses_wanted) begin
      case (draw(0, 5))
        0: begin
          #(draw(0, 3000) * 0.1);
          core_reset(draw(1, 40));
          core_resets++;
        end
        1: begin
          // a core reset a few cycles after the core acknowledged
          @(posedge u_port.core_ack_q);
          repeat (draw(0, 8)) @(posedge clk);
          core_reset(draw(1, 24));
          core_resets++;
        end
        2: begin
          // a register-side reset while a request is raised, before or after the core takes it
          @(posedge u_port.reg_request_q);
          repeat (draw(0, 2)) @(posedge reg_clk);
          register_reset(draw(1, 3));
          register_resets++;
        end
        3: begin
          #(draw(0, 3000) * 0.1);
          register_reset(draw(1, 4));
          register_resets++;
        end
        default: begin
          repeat (draw(1, 6)) @(posedge reg_ack);
        end
      endcase
    end
    repeat (600) @(posedge clk);
    $display("REVIEW clk %0.3f ns reg_clk %0.3f ns: %0d answered, %0d cut off, %0d core resets, %0d register resets",
             clk_ns, reg_ns, answered, aborted, core_resets, register_resets);
    report_outcomes();
    if (errors == 0)
      $display("REVIEW PASS");
    else
      $display("REVIEW FAIL (%0d errors)", errors);
    $finish;
  end

  // outcomes: answered but carried out only before a core reset that began before the answer
  int lost = 0;
  int repeated = 0;
  int lost_example = -1;

  task automatic report_outcomes();
    foreach (acked[i]) begin
      int number;
      number = acked[i];
      if (!executions.exists(number)) begin
        fail($sformatf("access %0d acknowledged but never carried out", number));
      end else begin
        if (executed_epoch[number] < acked_epoch[number]) begin
          lost++;
          if (lost_example < 0)
            lost_example = number;
        end
        if (executions[number] > 1)
          repeated++;
      end
    end
    $display("REVIEW outcomes: %0d answered accesses carried out only before a core reset that began before the answer (first: %0d), %0d carried out twice",
             lost, lost_example, repeated);
  endtask

endmodule
