`timescale 1ns/1ps

module gqr_tb;
  import gqr_tb_pkg::*;

  // clocks
  real period_ns = 1.0;
  real reg_half_ns = 2.5;
  logic clk_raw = 1'b0;
  logic reg_clk_raw = 1'b0;
  bit clk_run = 1'b1;
  bit reg_run = 1'b1;
  bit shift_clocks = 1'b0;
  logic [3:0] scan_clk = 4'd0;
  logic clk;
  logic reg_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_raw = ~clk_raw;
    end
  end

  // the register clock starts at an odd phase so that its edges never meet the core clock's
  initial begin
    real reg_period_ns;
    if ($value$plusargs("reg_period_ns=%f", reg_period_ns))
      reg_half_ns = reg_period_ns / 2.0;
    #1.37;
    forever begin
      #(reg_half_ns);
      reg_clk_raw = ~reg_clk_raw;
    end
  end

  assign clk = clk_raw & clk_run;
  assign reg_clk = shift_clocks ? scan_clk[3] : (reg_clk_raw & reg_run);

  // ports of the block
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic cmd_valid;
  logic cmd_ready;
  logic [127:0] cmd_data;
  logic prq_valid;
  logic prq_ready;
  logic [127:0] prq_data;
  logic fill_req_valid;
  logic fill_req_ready;
  logic [47:5] fill_req_addr;
  logic [4:0] fill_req_id;
  logic fill_rsp_valid;
  logic fill_rsp_ready;
  logic [4:0] fill_rsp_id;
  logic [255:0] fill_rsp_data;
  logic fill_rsp_err;
  logic axi_awvalid;
  logic axi_awready;
  logic [5:0] axi_awid;
  logic [47:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic [2:0] axi_awsize;
  logic [1:0] axi_awburst;
  logic axi_awlock;
  logic [3:0] axi_awcache;
  logic [2:0] axi_awprot;
  logic [3:0] axi_awqos;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [5:0] axi_bid;
  logic [1:0] axi_bresp;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic reg_err;

  // neighbour events
  logic write_seen;
  logic [5:0] write_id;
  logic [47:0] write_addr;
  logic [255:0] write_data;
  logic [31:0] write_strb;
  logic [63:0] write_aw_cycle;
  logic response_seen;
  logic [5:0] response_id;
  logic [1:0] response_code;

  // outputs are judged only once a reset has acted on them
  logic core_judge = 1'b0;
  logic reg_judge = 1'b0;

  // CTRL.SECURE as the bench wrote it; awprot may show either value while a write that changes it is in progress,
  // and in the first four cycles of a core reset
  bit secure = 1'b0;
  bit secure_changing = 1'b0;
  logic secure_known;

  gqr_top dut (
    .clk,
    .rst_n,
    .reg_clk,
    .reg_rst_n,
    .cmd_valid,
    .cmd_ready,
    .cmd_data,
    .prq_valid,
    .prq_ready,
    .prq_data,
    .fill_req_valid,
    .fill_req_ready,
    .fill_req_addr,
    .fill_req_id,
    .fill_rsp_valid,
    .fill_rsp_ready,
    .fill_rsp_id,
    .fill_rsp_data,
    .fill_rsp_err,
    .axi_awvalid,
    .axi_awready,
    .axi_awid,
    .axi_awaddr,
    .axi_awlen,
    .axi_awsize,
    .axi_awburst,
    .axi_awlock,
    .axi_awcache,
    .axi_awprot,
    .axi_awqos,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wlast,
    .axi_bvalid,
    .axi_bready,
    .axi_bid,
    .axi_bresp,
    .reg_req,
    .reg_ack,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_rdata,
    .reg_err,
    .scan_en,
    .test_mode,
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .scan_in,
    .scan_out
  );

  gqr_tb_source u_cmd (
    .clk,
    .rst_n,
    .valid(cmd_valid),
    .ready(cmd_ready),
    .data(cmd_data)
  );

  gqr_tb_source u_prq (
    .clk,
    .rst_n,
    .valid(prq_valid),
    .ready(prq_ready),
    .data(prq_data)
  );

  gqr_tb_fill u_fill (
    .clk,
    .rst_n,
    .judge(core_judge),
    .fill_req_valid,
    .fill_req_ready,
    .fill_req_addr,
    .fill_req_id,
    .fill_rsp_valid,
    .fill_rsp_ready,
    .fill_rsp_id,
    .fill_rsp_data,
    .fill_rsp_err
  );

  gqr_tb_axi u_axi (
    .clk,
    .rst_n,
    .judge(core_judge),
    .secure,
    .secure_known,
    .axi_awvalid,
    .axi_awready,
    .axi_awid,
    .axi_awaddr,
    .axi_awlen,
    .axi_awsize,
    .axi_awburst,
    .axi_awlock,
    .axi_awcache,
    .axi_awprot,
    .axi_awqos,
    .axi_wvalid,
    .axi_wready,
    .axi_wdata,
    .axi_wstrb,
    .axi_wlast,
    .axi_bvalid,
    .axi_bready,
    .axi_bid,
    .axi_bresp,
    .write_seen,
    .write_id,
    .write_addr,
    .write_data,
    .write_strb,
    .write_aw_cycle,
    .response_seen,
    .response_id,
    .response_code
  );

  gqr_tb_reg u_reg (
    .reg_clk,
    .reg_rst_n,
    .judge(reg_judge),
    .reg_req,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_ack,
    .reg_rdata,
    .reg_err
  );

  gqr_tb_board u_board (
    .clk,
    .rst_n,
    .judge(core_judge),
    .write_seen,
    .write_id,
    .write_addr,
    .write_data,
    .write_strb,
    .write_aw_cycle,
    .response_seen,
    .response_id,
    .response_code
  );

  // loop bounds held in variables, so that the simulator keeps the loops and does not copy their bodies
  int queue_count = QUEUES;

  // bench state
  string test_name = "workload";
  logic [63:0] seed = 64'd1;
  logic [63:0] random_state = 64'd1;
  int errors = 0;
  longint unsigned cycle = 0;
  bit enabled = 1'b0;
  bit mbist_window = 1'b0;
  bit run_ready = 1'b0;
  bit stray_after = 1'b0;
  bit secure_after = 1'b0;

  // acceptance record
  longint unsigned accepted [2];

  // reset watch
  int core_fall_cycles = 0;
  int core_rise_cycles = 0;
  bit core_initializing = 1'b1;
  int reg_fall_cycles = 0;
  bit quiet_reported = 1'b0;

  assign secure_known = !secure_changing && (rst_n || core_fall_cycles >= 4);

  // writes captured for the directed cases
  bit capture = 1'b0;
  logic [5:0] captured_queue [$];
  logic [47:0] captured_addr [$];
  logic [255:0] captured_data [$];
  case_step_t case_steps [$];
  string case_names [$];
  logic [5:0] case_want_queue [$];
  logic [47:0] case_want_addr [$];
  logic [255:0] case_want_data [$];

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH ERROR %s at %0t: %s", test_name, $realtime, text);
  endfunction

  function automatic int total_errors();
    return errors + u_fill.errors + u_axi.errors + u_reg.errors + u_board.errors;
  endfunction

  function automatic int draw(int range);
    random_state = next_random(random_state);
    return int'(random_state[31:0] % 32'(range));
  endfunction

  function automatic logic [63:0] draw64();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  `include "gqr_tb_world.svh"
  `include "gqr_tb_tasks.svh"
  `include "gqr_tb_capture.svh"
  `include "gqr_tb_tests.svh"
  `include "gqr_tb_review.svh"
  `include "gqr_tb_findings.svh"
  `include "gqr_tb_cases.svh"
  `include "gqr_tb_case_runner.svh"
  `include "gqr_tb_stray.svh"
  `include "gqr_tb_reuse.svh"
  `include "gqr_tb_secure.svh"

  // cycle counts
  always @(posedge clk)
    cycle <= cycle + 1;

  // accepted messages and their expected outcome
  always @(posedge clk) begin
    if (core_judge && rst_n) begin
      if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1)
        fail("cmd_ready unknown");
      if (prq_ready !== 1'b0 && prq_ready !== 1'b1)
        fail("prq_ready unknown");
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && !u_cmd.was_reset) begin
        predict(0, cmd_data);
        accepted[0] <= accepted[0] + 1;
      end
      if (prq_valid === 1'b1 && prq_ready === 1'b1 && !u_prq.was_reset) begin
        predict(1, prq_data);
        accepted[1] <= accepted[1] + 1;
      end
    end
  end

  // an unexpected fill response is an error of its own, logged with its id
  function automatic bit stray_taken_now();
    return fill_rsp_valid === 1'b1 && fill_rsp_ready === 1'b1 && u_fill.fill_rsp_stray;
  endfunction

  always @(posedge clk) begin
    if (core_judge && rst_n && stray_taken_now())
      u_board.add_event(CAUSE_STRAY, {1'b0, fill_rsp_id}, 16'd0, 20'd0);
  end

  always @(posedge clk) begin
    if (capture && write_seen && rst_n) begin
      captured_queue.push_back(write_id);
      captured_addr.push_back(write_addr);
      captured_data.push_back(write_data);
    end
  end

  // nothing is taken or offered while the core is in reset or initializing
  always @(posedge clk) begin
    bit quiet;
    if (!rst_n) begin
      if (core_fall_cycles < 1000)
        core_fall_cycles <= core_fall_cycles + 1;
      core_rise_cycles <= 0;
      core_initializing <= 1'b1;
      if (core_fall_cycles >= 3 && !test_mode)
        core_judge <= 1'b1;
    end else begin
      core_fall_cycles <= 0;
      if (core_rise_cycles < 100000)
        core_rise_cycles <= core_rise_cycles + 1;
    end
    // the edge that first sees axi_bready high ends the initialization
    quiet = core_judge && ((!rst_n && core_fall_cycles >= 3) || (rst_n && core_initializing && axi_bready !== 1'b1));
    if (!rst_n && core_fall_cycles == 0)
      quiet_reported <= 1'b0;
    if (quiet && !quiet_reported) begin
      if (cmd_ready !== 1'b0 || prq_ready !== 1'b0 || fill_rsp_ready !== 1'b0 || axi_bready !== 1'b0
          || fill_req_valid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
        fail($sformatf("a port is open in %s: readies %b%b%b%b (cmd prq fill_rsp b), valids %b%b%b (fill_req aw w)",
                       rst_n ? "initialization" : "reset", cmd_ready, prq_ready, fill_rsp_ready, axi_bready,
                       fill_req_valid, axi_awvalid, axi_wvalid));
        quiet_reported <= 1'b1;
      end
    end
    if (core_judge && rst_n && core_initializing && axi_bready === 1'b1) begin
      core_initializing <= 1'b0;
      if (core_rise_cycles > 203)
        fail($sformatf("initialization took %0d cycles after rst_n rose", core_rise_cycles));
    end
    if (core_judge && rst_n && core_initializing && core_rise_cycles > 203)
      fail("axi_bready still low 203 cycles after rst_n rose");
    if (core_judge && rst_n && !core_initializing && !mbist_window && axi_bready !== 1'b1)
      fail("axi_bready low after initialization");
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_fall_cycles < 1000)
        reg_fall_cycles <= reg_fall_cycles + 1;
      if (reg_fall_cycles >= 3 && !test_mode)
        reg_judge <= 1'b1;
    end else begin
      reg_fall_cycles <= 0;
    end
  end

  // watchdog
  real watchdog_ns = 3000000.0;
  initial begin
    #1;
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    end_run();
  end

  always @(posedge clk) begin
    if (total_errors() > 40) begin
      $display("BENCH ERROR too many errors, stopping");
      end_run();
    end
  end

  // run selection
  initial begin
    string text;
    logic [63:0] value;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    stray_after = $test$plusargs("stray");
    secure_after = $test$plusargs("secure");
    random_state = next_random(seed ^ 64'h5DEE_CE66_D1CE_4E5B);
    u_cmd.random_state = next_random(seed ^ 64'h1111);
    u_prq.random_state = next_random(seed ^ 64'h2222);
    u_fill.random_state = next_random(seed ^ 64'h3333);
    u_axi.random_state = next_random(seed ^ 64'h4444);
    accepted[0] = 0;
    accepted[1] = 0;
    $display("BENCH run %s seed %0d clock %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "miss", "errors", "resets", "spacing", "backpressure", "registers", "mbist",
                            "shift", "review", "cases", "random", "stray", "secure"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    run_ready = 1'b1;
  end

  // one process for each run keeps the simulator's code for each of them apart
  initial begin
    wait (run_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "miss") begin
      test_miss();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "spacing") begin
      test_spacing();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "shift") begin
      test_shift();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "review") begin
      test_review();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "cases") begin
      test_cases();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "stray") begin
      test_stray();
      finish_run();
    end
  end

  initial begin
    wait (run_ready);
    if (test_name == "secure") begin
      test_secure();
      finish_run();
    end
  end

  task automatic finish_run();
    // +stray follows the selected test with the unexpected fill responses
    if (stray_after && total_errors() == 0) begin
      stray_after = 1'b0;
      if (!rst_n || test_mode || core_initializing) begin
        fail("+stray: the block is not in functional mode when the test ends");
      end else begin
        program_world();
        stray_responses();
      end
    end
    // +secure follows it with the SECURE checks, which start from a core reset
    if (secure_after && total_errors() == 0) begin
      secure_after = 1'b0;
      if (test_mode)
        fail("+secure: the block is in test mode when the test ends");
      else
        secure_steps();
    end
    // every queue that the run wrote keeps its drop count and overflow flag as the scoreboard has them
    if (total_errors() == 0 && rst_n && !test_mode && !core_initializing)
      for (int q = 0; q < queue_count; q++)
        if (u_board.queue_used[q])
          reg_check(queue_register(q, REG_QSTAT), "end of the run");
    end_run();
  endtask

  task automatic end_run();
    int total;
    total = total_errors();
    $display("BENCH %0d register accesses, %0d messages", u_reg.accesses, accepted[0] + accepted[1]);
    $display("BENCH errors %0d (bench %0d fill %0d axi %0d register %0d scoreboard %0d) at %0t", total, errors,
             u_fill.errors, u_axi.errors, u_reg.errors, u_board.errors, $realtime);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
endmodule
