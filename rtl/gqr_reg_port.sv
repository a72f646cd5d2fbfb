module gqr_reg_port (
  input  logic        reg_clk,
  input  logic        reg_reset_n,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_err,
  input  logic        core_ready,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_err
);

  logic        reg_flush_q;
  logic        reg_request_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        reg_err_q;
  logic        request_write_q;
  logic [11:2] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        ack_synced;
  logic        busy_synced;
  logic        core_idle;
  logic        accept;
  logic        answer;

  logic        request_synced;
  logic        core_busy_q;
  logic        core_pending_q;
  logic        core_ack_q;
  logic        access_write_q;
  logic [11:2] access_addr_q;
  logic [31:0] access_wdata_q;
  logic [31:0] response_rdata_q;
  logic        response_err_q;
  logic        take;
  logic        retire;

  // core state seen from reg_clk
  // These copies reset high, so that after a reset the register side waits for
  // the core's real state and never takes the old acknowledge for a new request.
  gqr_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk     (reg_clk),
    .reset_n (reg_reset_n),
    .d       (core_ack_q),
    .q       (ack_synced)
  );

  gqr_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk     (reg_clk),
    .reset_n (reg_reset_n),
    .d       (core_busy_q),
    .q       (busy_synced)
  );

  // register side handshake
  // Every transfer and every reset ends in the flush state, which waits until the
  // core is idle. A request is then taken only on a second idle sample, which covers
  // the time that the core needs to take up a request that a reset cut off. Both
  // levels are checked, because their synchronizers can resolve on different edges.
  assign core_idle = !ack_synced && !busy_synced;
  assign accept = reg_req && !reg_flush_q && !reg_request_q && !reg_ack_q && core_idle;
  assign answer = reg_request_q && ack_synced;

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_flush_q <= 1'b1;
      reg_request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      if (reg_flush_q && core_idle) begin
        reg_flush_q <= 1'b0;
      end else if (reg_ack_q && !reg_req) begin
        reg_flush_q <= 1'b1;
      end

      if (accept) begin
        reg_request_q <= 1'b1;
      end else if (answer) begin
        reg_request_q <= 1'b0;
      end

      if (answer) begin
        reg_ack_q <= 1'b1;
      end else if (reg_ack_q && !reg_req) begin
        reg_ack_q <= 1'b0;
      end
    end
  end

  // request holding registers
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      request_write_q <= reg_write;
      request_addr_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  // response to the port
  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_rdata_q <= 32'd0;
      reg_err_q <= 1'b0;
    end else if (answer) begin
      reg_rdata_q <= response_rdata_q;
      reg_err_q <= response_err_q;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign reg_err = reg_err_q;

  // request seen from clk
  gqr_sync u_request_sync (
    .clk     (clk),
    .reset_n (core_reset_n),
    .d       (reg_request_q),
    .q       (request_synced)
  );

  // core side handshake
  assign take = request_synced && !core_busy_q;
  assign retire = core_ack_q && !request_synced;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_busy_q <= 1'b0;
      core_pending_q <= 1'b0;
      core_ack_q <= 1'b0;
    end else begin
      if (take) begin
        core_busy_q <= 1'b1;
      end else if (retire) begin
        core_busy_q <= 1'b0;
      end

      if (take) begin
        core_pending_q <= 1'b1;
      end else if (core_ready) begin
        core_pending_q <= 1'b0;
      end

      if (access_done) begin
        core_ack_q <= 1'b1;
      end else if (retire) begin
        core_ack_q <= 1'b0;
      end
    end
  end

  // request fields taken into clk
  // They are copied once the request is seen, so that every crossing ends here.
  always_ff @(posedge clk) begin
    if (take) begin
      access_write_q <= request_write_q;
      access_addr_q <= request_addr_q;
      access_wdata_q <= request_wdata_q;
    end
  end

  // response holding registers
  always_ff @(posedge clk) begin
    if (access_done) begin
      response_rdata_q <= access_rdata;
      response_err_q <= access_err;
    end
  end

  assign access_valid = core_pending_q && core_ready;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
