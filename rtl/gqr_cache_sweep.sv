module gqr_cache_sweep (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        mbist_active,
  input  logic        inv_start,
  input  logic [1:0]  inv_kind,
  input  logic [15:0] inv_sid,
  input  logic [19:0] inv_ssid,
  input  logic [15:0] inv_vmid,
  input  logic        front_idle,
  input  logic        back_idle,
  input  logic        take,
  output logic        op_valid,
  output logic        op_clear,
  output logic        op_read,
  output logic        op_write,
  output logic        op_use_st,
  output logic        op_use_cd,
  output logic [5:0]  op_st_index,
  output logic [6:0]  op_cd_index,
  output logic [15:0] op_sid,
  output logic [19:0] op_ssid,
  output logic        op_exact,
  output logic        busy,
  output logic        init_done,
  output logic        inv_done,
  output logic        s2_clear_all,
  output logic        s2_clear_vmid_valid,
  output logic [15:0] s2_clear_vmid
);

  typedef enum logic [3:0] {
    INIT,
    MBIST_WAIT,
    IDLE,
    DRAIN,
    CLEAR_ALL,
    ST_READ,
    ST_WRITE,
    CD_READ,
    CD_WRITE,
    DONE,
    RELEASE
  } state_t;

  state_t      state;
  logic [7:0]  count;
  logic [1:0]  idle_seen;
  logic [1:0]  kind;
  logic [15:0] sid;
  logic [19:0] ssid;
  logic [15:0] vmid;
  logic        last_index;
  logic [6:0]  cd_hash;

  assign cd_hash = sid[6:0] ^ ssid[6:0];
  assign last_index = count[6:0] == 7'd127;

  // sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= INIT;
      count <= 8'd0;
      idle_seen <= 2'd0;
      kind <= 2'd0;
      sid <= 16'd0;
      ssid <= 20'd0;
      vmid <= 16'd0;
    end else if (mbist_active) begin
      state <= MBIST_WAIT;
      count <= 8'd0;
    end else begin
      case (state)
        MBIST_WAIT: begin
          state <= INIT;
        end
        INIT, CLEAR_ALL: begin
          if (take) begin
            count <= count + 8'd1;
            if (last_index) begin
              state <= (state == INIT) ? IDLE : DONE;
            end
          end
        end
        IDLE: begin
          idle_seen <= 2'd0;
          count <= 8'd0;
          if (inv_start) begin
            state <= DRAIN;
            kind <= inv_kind;
            sid <= inv_sid;
            ssid <= inv_ssid;
            vmid <= inv_vmid;
          end
        end
        DRAIN: begin
          if (front_idle && back_idle) begin
            idle_seen <= idle_seen + 2'd1;
          end else begin
            idle_seen <= 2'd0;
          end
          if (idle_seen == 2'd2) begin
            case (kind)
              2'd0: state <= CLEAR_ALL;
              2'd1: state <= ST_READ;
              2'd2: state <= CD_READ;
              default: state <= DONE;
            endcase
          end
        end
        ST_READ: begin
          if (take) begin
            state <= ST_WRITE;
          end
        end
        ST_WRITE: begin
          if (take) begin
            state <= CD_READ;
          end
        end
        CD_READ: begin
          if (take) begin
            state <= CD_WRITE;
          end
        end
        CD_WRITE: begin
          if (take) begin
            count <= count + 8'd1;
            if (kind == 2'd2 || last_index) begin
              state <= DONE;
            end else begin
              state <= CD_READ;
            end
          end
        end
        DONE: begin
          state <= RELEASE;
        end
        RELEASE: begin
          if (!inv_start) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // stage-1 request
  assign op_valid = (state == INIT) || (state == CLEAR_ALL) || (state == ST_READ) || (state == ST_WRITE)
                    || (state == CD_READ) || (state == CD_WRITE);
  assign op_clear = (state == INIT) || (state == CLEAR_ALL);
  assign op_read = (state == ST_READ) || (state == CD_READ);
  assign op_write = (state == ST_WRITE) || (state == CD_WRITE);
  assign op_use_st = ((state == INIT) || (state == CLEAR_ALL)) ? !count[6] : (state == ST_READ) || (state == ST_WRITE);
  assign op_use_cd = (state == INIT) || (state == CLEAR_ALL) || (state == CD_READ) || (state == CD_WRITE);
  assign op_st_index = ((state == INIT) || (state == CLEAR_ALL)) ? count[5:0] : sid[5:0] ^ sid[11:6];
  assign op_cd_index = (kind == 2'd2 && !op_clear) ? cd_hash : count[6:0];
  assign op_sid = sid;
  assign op_ssid = ssid;
  assign op_exact = kind == 2'd2;

  // status
  assign busy = (state != IDLE) || inv_start;
  assign init_done = (state != INIT) && (state != MBIST_WAIT);
  assign inv_done = state == DONE;
  assign s2_clear_all = (state == MBIST_WAIT) || ((state == DRAIN) && (idle_seen == 2'd2) && (kind == 2'd0));
  assign s2_clear_vmid_valid = (state == DRAIN) && (idle_seen == 2'd2) && (kind == 2'd3);
  assign s2_clear_vmid = vmid;

endmodule
