module gqr_cd_cache (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stall,
  input  logic         replay_go,
  input  logic         mbist_active,

  input  logic         s2_valid,
  input  logic         s2_fill_write,
  input  logic         s2_sweep_clear,
  input  logic         s2_sweep_write,
  input  logic         s2_use_cd,
  input  logic [6:0]   s2_cd_index,

  input  logic         s4_valid,
  input  logic         s4_lookup,
  input  logic         s4_fill_probe,
  input  logic         s4_fill_write,
  input  logic         s4_sweep_read,
  input  logic         s4_use_cd,
  input  logic         s4_exact,
  input  logic [15:0]  s4_sid,
  input  logic [12:0]  s4_ssid_tag,
  input  logic [6:0]   s4_cd_index,

  input  logic [57:0]  install_data,

  output logic         cd_hit,
  output logic [5:0]   cd_queue,

  output logic         hold,
  output logic         tag0_ce,
  output logic         tag0_we,
  output logic [6:0]   tag0_addr,
  output logic [63:0]  tag0_wdata,
  input  logic [63:0]  tag0_rdata,
  output logic         tag1_ce,
  output logic         tag1_we,
  output logic [6:0]   tag1_addr,
  output logic [63:0]  tag1_wdata,
  input  logic [63:0]  tag1_rdata,
  output logic         data0_ce,
  output logic         data0_we,
  output logic [7:0]   data0_addr,
  output logic [127:0] data0_wdata,
  input  logic [127:0] data0_rdata,
  output logic         data1_ce,
  output logic         data1_we,
  output logic [7:0]   data1_addr,
  output logic [127:0] data1_wdata,
  input  logic [127:0] data1_rdata
);

  logic advance;
  logic access;
  assign hold = stall || replay_go;
  assign advance = !hold;
  assign access = advance && !mbist_active;

  // read-modify-write state, one tag update in flight
  logic [63:0] rmw_word0;
  logic [63:0] rmw_word1;
  logic        rmw_present;
  logic [1:0]  rmw_victim;
  logic [57:0] rmw_data;
  logic [1:0]  round_robin;

  // stage 2: tag read or write
  logic tag_write;
  assign tag_write = s2_fill_write || s2_sweep_clear || s2_sweep_write;
  assign tag0_ce = access && s2_valid && s2_use_cd && !(s2_fill_write && rmw_present);
  assign tag1_ce = tag0_ce;
  assign tag0_we = tag_write;
  assign tag1_we = tag_write;
  assign tag0_addr = s2_cd_index;
  assign tag1_addr = s2_cd_index;
  assign tag0_wdata = s2_sweep_clear ? 64'd0 : rmw_word0;
  assign tag1_wdata = s2_sweep_clear ? 64'd0 : rmw_word1;

  // stage 4: compare; the tag keeps the whole stream ID so that the index recovers the substream bits
  logic [31:0] way_field [4];
  logic [3:0]  valid_way;
  logic [3:0]  match;
  logic [3:0]  stream_match;
  logic [3:0]  sweep_match;
  logic        hit;
  logic [1:0]  hit_way;
  logic [28:0] key_tag;
  logic [1:0]  free_way;
  logic        any_free;
  logic [1:0]  victim;
  logic [31:0] new_field;

  assign way_field[0] = tag0_rdata[31:0];
  assign way_field[1] = tag0_rdata[63:32];
  assign way_field[2] = tag1_rdata[31:0];
  assign way_field[3] = tag1_rdata[63:32];
  assign key_tag = {s4_sid, s4_ssid_tag};

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign valid_way[w] = way_field[w][29];
    assign match[w] = valid_way[w] && (way_field[w][28:0] == key_tag);
    assign stream_match[w] = valid_way[w] && (way_field[w][28:13] == s4_sid);
    assign sweep_match[w] = s4_exact ? match[w] : stream_match[w];
  end

  assign hit = |match;
  assign hit_way = {match[2] || match[3], match[1] || match[3]};
  assign any_free = !(&valid_way);
  assign free_way = !valid_way[0] ? 2'd0 : !valid_way[1] ? 2'd1 : !valid_way[2] ? 2'd2 : 2'd3;
  assign victim = any_free ? free_way : round_robin;
  assign new_field = {2'd0, 1'b1, key_tag};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_robin <= 2'd0;
    end else if (advance && s4_valid && s4_use_cd && s4_fill_probe && !hit && !any_free) begin
      round_robin <= round_robin + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid && s4_use_cd && s4_fill_probe) begin
      rmw_present <= hit;
      rmw_victim <= victim;
      rmw_data <= install_data;
      rmw_word0 <= tag0_rdata;
      rmw_word1 <= tag1_rdata;
      case (victim)
        2'd0: rmw_word0[31:0] <= new_field;
        2'd1: rmw_word0[63:32] <= new_field;
        2'd2: rmw_word1[31:0] <= new_field;
        default: rmw_word1[63:32] <= new_field;
      endcase
    end else if (advance && s4_valid && s4_use_cd && s4_sweep_read) begin
      // invalidation clears the valid bit of every matching way
      rmw_present <= 1'b0;
      rmw_word0 <= {tag0_rdata[63:62], tag0_rdata[61] && !sweep_match[1], tag0_rdata[60:30],
                    tag0_rdata[29] && !sweep_match[0], tag0_rdata[28:0]};
      rmw_word1 <= {tag1_rdata[63:62], tag1_rdata[61] && !sweep_match[3], tag1_rdata[60:30],
                    tag1_rdata[29] && !sweep_match[2], tag1_rdata[28:0]};
    end
  end

  // stage 4: data read on a hit, data write for a fill; ways 0 and 1 sit in data0
  logic       data_read;
  logic       data_write;
  logic [1:0] data_way;
  assign data_read = s4_valid && s4_use_cd && s4_lookup && hit;
  assign data_write = s4_valid && s4_use_cd && s4_fill_write && !rmw_present;
  assign data_way = data_write ? rmw_victim : hit_way;
  assign data0_ce = access && (data_read || data_write) && !data_way[1];
  assign data1_ce = access && (data_read || data_write) && data_way[1];
  assign data0_we = data_write;
  assign data1_we = data_write;
  assign data0_addr = {s4_cd_index, data_way[0]};
  assign data1_addr = {s4_cd_index, data_way[0]};
  assign data0_wdata = {70'd0, rmw_data};
  assign data1_wdata = {70'd0, rmw_data};

  // stages 5 and 6
  logic hit5;
  logic hit6;
  logic high5;
  logic high6;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit5 <= 1'b0;
      hit6 <= 1'b0;
      high5 <= 1'b0;
      high6 <= 1'b0;
    end else if (advance) begin
      hit5 <= data_read;
      hit6 <= hit5;
      high5 <= hit_way[1];
      high6 <= high5;
    end
  end

  assign cd_hit = hit6;
  assign cd_queue = high6 ? data1_rdata[5:0] : data0_rdata[5:0];

endmodule
