`timescale 1ns/1ps

module xcheck_tb;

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

  // clocks: reg_clk is started off the core clock's grid, since the two are asynchronous
  always #0.5 clk = !clk;

  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.5;
      reg_clk = 1'b0;
      #2.5;
    end
  end

  // A reset takes effect within three cycles of its clock after the port falls, so each domain's
  // outputs are judged from its fourth rising edge with the reset port low.
  int core_edges;
  int reg_edges;
  int errors;
  int samples;

  always @(posedge clk) begin
    if (!rst_n && core_edges < 4) begin
      core_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_edges < 4) begin
      reg_edges++;
    end
  end

  function automatic void judge(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $display("unknown output: %s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_edges >= 4) begin
      samples++;
      judge("cmd_ready", cmd_ready);
      judge("prq_ready", prq_ready);
      judge("fill_req_valid", fill_req_valid);
      judge("fill_rsp_ready", fill_rsp_ready);
      judge("axi_awvalid", axi_awvalid);
      judge("axi_wvalid", axi_wvalid);
      judge("axi_bready", axi_bready);
      if (scan_out !== '0) begin
        errors++;
        if (errors <= 20) begin
          $display("scan_out is %b in functional mode at %0.1f ns", scan_out, $realtime);
        end
      end
    end
    if (reg_edges >= 4) begin
      judge("reg_ack", reg_ack);
      judge("reg_err", reg_err);
    end
  end

  // first rise of axi_bready after a core reset, for the record
  realtime core_release;
  task automatic report_ready();
    fork
      begin
        wait (axi_bready === 1'b1);
        $display("axi_bready rises %0.1f ns after rst_n", $realtime - core_release);
      end
      #1000;
    join_any
    disable fork;
  endtask

  // both resets, then each alone, with the inputs idle throughout
  initial begin
    #40.2;
    rst_n = 1'b1;
    core_release = $realtime;
    #12.7;
    reg_rst_n = 1'b1;
    report_ready();
    #600;

    rst_n = 1'b0;
    #20.0;
    rst_n = 1'b1;
    core_release = $realtime;
    report_ready();
    #400;

    reg_rst_n = 1'b0;
    #50.0;
    reg_rst_n = 1'b1;
    #500;

    $display("%0d core cycles judged, %0d unknown or wrong outputs", samples, errors);
    if (samples == 0 || errors) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
