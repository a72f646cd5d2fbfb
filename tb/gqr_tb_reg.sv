module gqr_tb_reg (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        judge,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);
  import gqr_tb_pkg::*;

  typedef enum logic [1:0] {IDLE, REQUEST, RELEASE} phase_t;

  phase_t phase = IDLE;
  bit start = 1'b0;
  bit done = 1'b0;
  bit aborted = 1'b0;
  bit start_write = 1'b0;
  logic [11:0] start_addr = '0;
  logic [31:0] start_wdata = '0;
  logic [31:0] result_data = '0;
  bit result_err = 1'b0;
  int wait_limit = 40000;
  int waited = 0;
  int errors = 0;
  int reset_cycles = 0;
  int delay_after_reset = 0;
  longint unsigned accesses = 0;
  realtime ack_time = 0;

  logic last_ack = 1'b0;
  logic last_req = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH ERROR register port at %0t: %s", $realtime, text);
  endfunction

  // one four-phase access; returns with aborted set when reg_rst_n cut it off
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit err);
    start_write = write;
    start_addr = address;
    start_wdata = wdata;
    done = 1'b0;
    aborted = 1'b0;
    start = 1'b1;
    wait (done);
    rdata = result_data;
    err = result_err;
  endtask

  // handshake rules seen from the requester
  always @(posedge reg_clk) begin
    if (judge && reg_rst_n && reset_cycles >= 3) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !last_ack && !last_req)
        fail("reg_ack rose with no request");
    end
    if (judge && !reg_rst_n && reset_cycles >= 3 && reg_ack !== 1'b0)
      fail("reg_ack high while reg_rst_n is low");
    last_ack <= reg_ack === 1'b1;
    last_req <= reg_req === 1'b1;
    if (!reg_rst_n)
      reset_cycles <= 0;
    else if (reset_cycles < 1000)
      reset_cycles <= reset_cycles + 1;
  end

  // the requester moves on the falling edge, half a cycle from the block's sampling edge, and samples reg_ack
  // there as well
  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_req <= 1'b0;
      if (phase != IDLE) begin
        aborted = 1'b1;
        done = 1'b1;
        start = 1'b0;
      end
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (start && reset_cycles >= delay_after_reset) begin
            start = 1'b0;
            reg_req <= 1'b1;
            reg_write <= start_write;
            reg_addr <= start_addr[11:2];
            reg_wdata <= start_wdata;
            waited <= 0;
            phase <= REQUEST;
          end
        end
        REQUEST: begin
          waited <= waited + 1;
          if (reg_ack === 1'b1) begin
            result_data = reg_rdata;
            result_err = reg_err === 1'b1;
            if (judge && ($isunknown(reg_rdata) || $isunknown(reg_err)))
              fail($sformatf("reg_rdata or reg_err unknown with reg_ack, address %h", start_addr));
            ack_time = $realtime;
            reg_req <= 1'b0;
            waited <= 0;
            phase <= RELEASE;
          end else if (waited > wait_limit) begin
            fail($sformatf("no reg_ack for address %h after %0d cycles", start_addr, waited));
            reg_req <= 1'b0;
            phase <= RELEASE;
          end
        end
        RELEASE: begin
          waited <= waited + 1;
          if (reg_ack !== 1'b1 || waited > wait_limit) begin
            if (reg_ack === 1'b1)
              fail($sformatf("reg_ack stays high after reg_req fell, address %h", start_addr));
            accesses <= accesses + 1;
            done = 1'b1;
            phase <= IDLE;
          end
        end
        default: phase <= IDLE;
      endcase
    end
  end
endmodule
