`timescale 1ns/1fs

// a write to ST_BASE_LO with rst_n falling 0 to 24 core cycles after the core's acknowledge; a write that reg_ack
// had not answered when rst_n fell may be lost only within window_cycles of the core's acknowledge
module reset_access_tb;

  real clk_ns = 0.909;
  real reg_ns = 5.0;
  int window_cycles = 20;
  int errors = 0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         prq_valid = 1'b0;
  logic [127:0] prq_data = '0;
  logic         fill_req_ready = 1'b1;
  logic         fill_rsp_valid = 1'b0;
  logic [4:0]   fill_rsp_id = '0;
  logic [255:0] fill_rsp_data = '0;
  logic         fill_rsp_err = 1'b0;
  logic         axi_awready = 1'b1;
  logic         axi_wready = 1'b1;
  logic         axi_bvalid = 1'b0;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:2]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_clk0 = 1'b0;
  logic         scan_clk1 = 1'b0;
  logic         scan_clk2 = 1'b0;
  logic         scan_clk3 = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         cmd_ready;
  logic         prq_ready;
  logic         fill_req_valid;
  logic [47:5]  fill_req_addr;
  logic [4:0]   fill_req_id;
  logic         fill_rsp_ready;
  logic         axi_awvalid;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [15:0]  scan_out;

  gqr_top dut (.*);

  initial begin
    void'($value$plusargs("clk_ns=%f", clk_ns));
    void'($value$plusargs("reg_ns=%f", reg_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    forever #(clk_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(reg_ns / 2.0) reg_clk = ~reg_clk;
  end

  localparam logic [11:2] ST_BASE_LO = 10'h004;
  bit acknowledged;

  // four-phase access on the falling edge
  task automatic access(input bit write, input logic [11:2] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    acknowledged = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 4000);
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("REVIEW ERROR at %0.3f ns: no reg_ack for address %h", $realtime, address);
    end
    rdata = reg_rdata;
    acknowledged = 1'b1;
    reg_req <= 1'b0;
    do @(negedge reg_clk); while (reg_ack === 1'b1);
  endtask

  task automatic wait_initialized();
    repeat (2) @(posedge clk);
    while (!(dut.init_done && dut.front_init_done))
      @(posedge clk);
  endtask

  int kept = 0;
  int lost = 0;
  int answered_first = 0;
  bit answered;

  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    wait_initialized();

    for (int delay = 0; delay <= 24; delay++) begin
      value = 32'h1234_0000 | (delay << 4);
      fork
        access(1'b1, ST_BASE_LO, value, rdata);
        begin
          @(posedge dut.u_reg_port.core_ack_q);
          repeat (delay) @(posedge clk);
          @(negedge clk);
          answered = acknowledged || reg_ack === 1'b1;
          rst_n = 1'b0;
          repeat (20) @(negedge clk);
          rst_n = 1'b1;
        end
      join
      wait_initialized();
      access(1'b0, ST_BASE_LO, 32'd0, rdata);
      if (answered) begin
        answered_first++;
      end else if (rdata == value) begin
        kept++;
      end else if (rdata != 32'd0) begin
        errors++;
        $display("REVIEW ERROR: rst_n %0d core cycles after the core finished a write to ST_BASE_LO: reads back %h, neither %h nor the reset value",
                 delay, rdata, value);
      end else begin
        lost++;
        if (delay > window_cycles) begin
          errors++;
          $display("REVIEW ERROR: rst_n %0d core cycles after the core finished a write to ST_BASE_LO, past the %0d of the exception: the write was acknowledged and lost",
                   delay, window_cycles);
        end
      end
    end

    $display("REVIEW clk %0.3f ns reg_clk %0.3f ns: writes kept %0d, acknowledged and lost %0d (window %0d cycles), answered before rst_n %0d",
             clk_ns, reg_ns, kept, lost, window_cycles, answered_first);
    if (errors == 0)
      $display("REVIEW PASS");
    else
      $display("REVIEW FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
