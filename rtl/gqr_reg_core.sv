module gqr_reg_core #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         reset_n,

  // register port, core side
  output logic         core_ready,
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [11:2]  access_addr,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic [31:0]  access_rdata,
  output logic         access_err,

  // control
  output logic         enable,
  output logic         secure,
  output logic [47:4]  st_base,
  output logic         inv_start,
  output logic [1:0]   inv_kind,
  output logic [15:0]  inv_sid,
  output logic [19:0]  inv_ssid,
  output logic [15:0]  inv_vmid,
  input  logic         inv_done,

  // queue registers through the pipeline
  output logic         qreg_valid,
  output logic         qreg_write,
  output logic [5:0]   qreg_queue,
  output logic [4:2]   qreg_offset,
  output logic [31:0]  qreg_wdata,
  input  logic         qreg_take,
  input  logic         qreg_done,
  input  logic [31:0]  qreg_rdata,

  // block state
  input  logic         init_done,
  input  logic         front_init_done,
  input  logic         front_idle,
  input  logic         back_idle,

  // memory test
  output logic         mbist_active,
  output logic         mbist_start,
  input  logic         mbist_busy,
  input  logic [11:0]  mbist_fail,

  // events
  input  logic [1:0]   msg_accepted,
  input  logic         fetch_issued,
  input  logic         drop_valid,
  input  logic [2:0]   drop_cause,
  input  logic [15:0]  drop_sid,
  input  logic [19:0]  drop_ssid,
  input  logic         queue_drop,
  input  logic         queue_error,
  input  logic [2:0]   queue_error_cause,
  input  logic [5:0]   queue_error_queue,
  input  logic [15:0]  queue_error_sid,
  input  logic [19:0]  queue_error_ssid,
  input  logic         response_valid,
  input  logic         response_error,
  input  logic [5:0]   response_queue,
  input  logic         fill_stray,
  input  logic [4:0]   fill_stray_id
);

  localparam logic [31:0] ID_VALUE = 32'h4751_5203;
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_CONFIG = 10'h003;
  localparam logic [9:0] WORD_ST_BASE_LO = 10'h004;
  localparam logic [9:0] WORD_ST_BASE_HI = 10'h005;
  localparam logic [9:0] WORD_INV = 10'h008;
  localparam logic [9:0] WORD_INV_SSID = 10'h009;
  localparam logic [9:0] WORD_ERR_LOG0 = 10'h00C;
  localparam logic [9:0] WORD_ERR_LOG1 = 10'h00D;
  localparam logic [9:0] WORD_ERR_COUNT = 10'h00E;
  localparam logic [9:0] WORD_MSG_COUNT = 10'h010;
  localparam logic [9:0] WORD_WRITE_COUNT = 10'h011;
  localparam logic [9:0] WORD_DROP_COUNT = 10'h012;
  localparam logic [9:0] WORD_FETCH_COUNT = 10'h013;
  localparam logic [9:0] WORD_MBIST = 10'h014;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_QUEUE_WAIT,
    ACCESS_QUEUE_ISSUE,
    ACCESS_QUEUE_RUN,
    ACCESS_INV_WAIT,
    ACCESS_INV_RUN
  } access_state_t;

  typedef enum logic [1:0] {
    TEST_IDLE,
    TEST_RUN,
    TEST_SETTLE,
    TEST_INIT
  } test_state_t;

  access_state_t access_state;
  test_state_t   test_state;

  // decode
  logic        queue_access;
  logic        queue_mapped;
  logic        direct_mapped;
  logic [31:0] direct_rdata;
  logic        direct_write;
  logic        test_request;
  logic        test_allowed;
  logic        secure_refused;
  logic        pipeline_open;

  // registers
  logic        error_valid;
  logic        error_lost;
  logic [3:0]  error_cause;
  logic [5:0]  error_queue;
  logic [15:0] error_sid;
  logic [19:0] error_ssid;
  logic [15:0] error_count;
  logic [31:0] msg_count;
  logic [31:0] write_count;
  logic [31:0] drop_count;
  logic [31:0] fetch_count;
  logic        test_done;
  logic        test_seen_busy;
  logic [1:0]  test_settle;
  logic        idle_now;
  logic        idle;

  // registered events
  logic [1:0]  event_accepted;
  logic        event_fetch;
  logic        event_front_drop;
  logic [2:0]  event_front_cause;
  logic [15:0] event_front_sid;
  logic [19:0] event_front_ssid;
  logic        event_queue_drop;
  logic        event_queue_error;
  logic [2:0]  event_queue_cause;
  logic [5:0]  event_queue_queue;
  logic [15:0] event_queue_sid;
  logic [19:0] event_queue_ssid;
  logic        event_response;
  logic        event_response_error;
  logic [5:0]  event_response_queue;
  logic        event_stray;
  logic [4:0]  event_stray_id;

  // error log inputs
  logic        error_clear;
  logic        error_open;
  logic        error_any;
  logic        error_many;
  logic [2:0]  error_number;
  logic [3:0]  error_new_cause;
  logic [5:0]  error_new_queue;
  logic [15:0] error_new_sid;
  logic [19:0] error_new_ssid;
  logic [16:0] error_sum;

  // address decode
  assign queue_access = access_addr[11];
  assign queue_mapped = access_addr[4:2] != 3'd7;
  assign direct_write = access_valid && access_write && access_state == ACCESS_IDLE && !queue_access;
  assign test_request = direct_write && access_addr == WORD_MBIST && access_wdata[0];
  assign test_allowed = !enable && idle && test_state == TEST_IDLE;
  assign secure_refused = direct_write && access_addr == WORD_CTRL && access_wdata[1] != secure && !test_allowed;
  assign pipeline_open = core_ready && test_state == TEST_IDLE;

  always_comb begin
    direct_mapped = 1'b1;
    direct_rdata = 32'd0;
    case (access_addr)
      WORD_ID: direct_rdata = ID_VALUE;
      WORD_CTRL: direct_rdata = {30'd0, secure, enable};
      WORD_STATUS: direct_rdata = {30'd0, test_state != TEST_IDLE, idle};
      WORD_CONFIG: direct_rdata = {16'd0, 8'd128, 3'd0, 5'(MISS_ENTRIES)};
      WORD_ST_BASE_LO: direct_rdata = {st_base[31:4], 4'd0};
      WORD_ST_BASE_HI: direct_rdata = {16'd0, st_base[47:32]};
      WORD_INV: direct_rdata = {inv_sid, 14'd0, inv_kind};
      WORD_INV_SSID: direct_rdata = {12'd0, inv_ssid};
      WORD_ERR_LOG0: direct_rdata = {error_sid, 2'd0, error_queue, error_cause, 2'd0, error_lost, error_valid};
      WORD_ERR_LOG1: direct_rdata = {12'd0, error_ssid};
      WORD_ERR_COUNT: direct_rdata = {16'd0, error_count};
      WORD_MSG_COUNT: direct_rdata = msg_count;
      WORD_WRITE_COUNT: direct_rdata = write_count;
      WORD_DROP_COUNT: direct_rdata = drop_count;
      WORD_FETCH_COUNT: direct_rdata = fetch_count;
      WORD_MBIST: direct_rdata = {4'd0, mbist_fail & {12{test_done}}, 13'd0, test_done && |mbist_fail, test_done, test_state != TEST_IDLE};
      default: direct_mapped = 1'b0;
    endcase
  end

  // accesses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      qreg_valid <= 1'b0;
      inv_start <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_valid && queue_access && queue_mapped) begin
            access_state <= ACCESS_QUEUE_WAIT;
          end else if (access_valid && access_write && access_addr == WORD_INV) begin
            access_state <= ACCESS_INV_WAIT;
          end else if (access_valid) begin
            access_done <= 1'b1;
          end
        end
        ACCESS_QUEUE_WAIT: begin
          if (pipeline_open) begin
            qreg_valid <= 1'b1;
            access_state <= ACCESS_QUEUE_ISSUE;
          end
        end
        ACCESS_QUEUE_ISSUE: begin
          if (qreg_take) begin
            qreg_valid <= 1'b0;
            access_state <= ACCESS_QUEUE_RUN;
          end
        end
        ACCESS_QUEUE_RUN: begin
          if (qreg_done) begin
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_INV_WAIT: begin
          if (pipeline_open) begin
            inv_start <= 1'b1;
            access_state <= ACCESS_INV_RUN;
          end
        end
        default: begin
          if (inv_done) begin
            inv_start <= 1'b0;
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid && access_state == ACCESS_IDLE) begin
      qreg_write <= access_write;
      qreg_queue <= access_addr[10:5];
      qreg_offset <= access_addr[4:2];
      qreg_wdata <= access_wdata;
      access_rdata <= (queue_access || access_write) ? 32'd0 : direct_rdata;
      access_err <= queue_access ? !queue_mapped : (!direct_mapped || (test_request && !test_allowed) || secure_refused);
    end else if (access_state == ACCESS_QUEUE_RUN && qreg_done) begin
      access_rdata <= qreg_write ? 32'd0 : qreg_rdata;
    end
  end

  // control registers
  // SECURE changes only while no write can be in flight, under the rule that starts a memory test, so that the
  // write address channel never changes its protection bits while a write waits for axi_awready.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      secure <= 1'b0;
      st_base <= '0;
      inv_kind <= 2'd0;
      inv_sid <= 16'd0;
      inv_ssid <= 20'd0;
    end else if (direct_write) begin
      case (access_addr)
        WORD_CTRL: begin
          enable <= access_wdata[0];
          if (test_allowed) begin
            secure <= access_wdata[1];
          end
        end
        WORD_ST_BASE_LO: st_base[31:4] <= access_wdata[31:4];
        WORD_ST_BASE_HI: st_base[47:32] <= access_wdata[15:0];
        WORD_INV: begin
          inv_kind <= access_wdata[1:0];
          inv_sid <= access_wdata[31:16];
        end
        WORD_INV_SSID: inv_ssid <= access_wdata[19:0];
        default: begin
        end
      endcase
    end
  end

  assign inv_vmid = inv_sid;

  // memory test, then initialization of the memories it overwrote
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      test_state <= TEST_IDLE;
      mbist_active <= 1'b0;
      mbist_start <= 1'b0;
      test_done <= 1'b0;
      test_seen_busy <= 1'b0;
      test_settle <= 2'd0;
    end else begin
      mbist_start <= 1'b0;
      case (test_state)
        TEST_IDLE: begin
          if (test_request && test_allowed) begin
            mbist_start <= 1'b1;
            mbist_active <= 1'b1;
            test_done <= 1'b0;
            test_seen_busy <= 1'b0;
            test_state <= TEST_RUN;
          end
        end
        TEST_RUN: begin
          test_seen_busy <= test_seen_busy || mbist_busy;
          if (test_seen_busy && !mbist_busy) begin
            mbist_active <= 1'b0;
            test_settle <= 2'd0;
            test_state <= TEST_SETTLE;
          end
        end
        TEST_SETTLE: begin
          test_settle <= test_settle + 2'd1;
          if (test_settle == 2'd3) begin
            test_state <= TEST_INIT;
          end
        end
        default: begin
          if (init_done && front_init_done) begin
            test_done <= 1'b1;
            test_state <= TEST_IDLE;
          end
        end
      endcase
    end
  end

  // Registers stay readable while the test runs, whatever the init_done inputs show. Both sides start their
  // initialization within two cycles of the fall of mbist_active, so the wait in TEST_SETTLE keeps core_ready low
  // until their init_done outputs have fallen.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
      idle_now <= 1'b0;
      idle <= 1'b0;
    end else begin
      core_ready <= test_state == TEST_RUN || (test_state == TEST_IDLE && init_done && front_init_done);
      idle_now <= front_idle && back_idle;
      idle <= idle_now && front_idle && back_idle;
    end
  end

  // events, registered where they enter
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_accepted <= 2'd0;
      event_fetch <= 1'b0;
      event_front_drop <= 1'b0;
      event_queue_drop <= 1'b0;
      event_queue_error <= 1'b0;
      event_response <= 1'b0;
      event_response_error <= 1'b0;
      event_stray <= 1'b0;
    end else begin
      event_accepted <= msg_accepted;
      event_fetch <= fetch_issued;
      event_front_drop <= drop_valid;
      event_queue_drop <= queue_drop;
      event_queue_error <= queue_error;
      event_response <= response_valid;
      event_response_error <= response_valid && response_error;
      event_stray <= fill_stray;
    end
  end

  always_ff @(posedge clk) begin
    event_front_cause <= drop_cause;
    event_front_sid <= drop_sid;
    event_front_ssid <= drop_ssid;
    event_queue_cause <= queue_error_cause;
    event_queue_queue <= queue_error_queue;
    event_queue_sid <= queue_error_sid;
    event_queue_ssid <= queue_error_ssid;
    event_response_queue <= response_queue;
    event_stray_id <= fill_stray_id;
  end

  // counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      msg_count <= 32'd0;
      write_count <= 32'd0;
      drop_count <= 32'd0;
      fetch_count <= 32'd0;
    end else begin
      msg_count <= msg_count + 32'(event_accepted);
      write_count <= write_count + 32'(event_response);
      drop_count <= drop_count + 32'(event_front_drop) + 32'(event_queue_drop);
      fetch_count <= fetch_count + 32'(event_fetch);
    end
  end

  // error log: the first error is kept until a write to ERR_LOG0 clears it
  assign error_clear = direct_write && access_addr == WORD_ERR_LOG0;
  assign error_open = !error_valid || error_clear;
  assign error_number = 3'(event_queue_error) + 3'(event_front_drop) + 3'(event_response_error) + 3'(event_stray);
  assign error_any = error_number != 3'd0;
  assign error_many = error_number > 3'd1;
  assign error_sum = {1'b0, error_count} + 17'(error_number);

  always_comb begin
    if (event_queue_error) begin
      error_new_cause = {1'b0, event_queue_cause};
      error_new_queue = event_queue_queue;
      error_new_sid = event_queue_sid;
      error_new_ssid = event_queue_ssid;
    end else if (event_front_drop) begin
      error_new_cause = {1'b0, event_front_cause};
      error_new_queue = 6'd0;
      error_new_sid = event_front_sid;
      error_new_ssid = event_front_ssid & {20{event_front_cause != 3'd1}};
    end else if (event_response_error) begin
      error_new_cause = 4'd7;
      error_new_queue = event_response_queue;
      error_new_sid = 16'd0;
      error_new_ssid = 20'd0;
    end else begin
      error_new_cause = 4'd8;
      error_new_queue = {1'b0, event_stray_id};
      error_new_sid = 16'd0;
      error_new_ssid = 20'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_valid <= 1'b0;
      error_lost <= 1'b0;
      error_cause <= 4'd0;
      error_queue <= 6'd0;
      error_sid <= 16'd0;
      error_ssid <= 20'd0;
      error_count <= 16'd0;
    end else begin
      if (error_clear) begin
        error_valid <= 1'b0;
        error_lost <= 1'b0;
      end
      if (error_any && error_open) begin
        error_valid <= 1'b1;
        error_lost <= error_many;
        error_cause <= error_new_cause;
        error_queue <= error_new_queue;
        error_sid <= error_new_sid;
        error_ssid <= error_new_ssid;
      end else if (error_any) begin
        error_lost <= 1'b1;
      end
      error_count <= error_sum[15:0] | {16{error_sum[16]}};
    end
  end

endmodule
