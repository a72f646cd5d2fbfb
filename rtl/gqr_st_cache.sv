module gqr_st_cache (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         stall,
  input  logic         replay_go,
  input  logic         mbist_active,

  input  logic         s2_valid,
  input  logic         s2_fill_write,
  input  logic         s2_sweep_clear,
  input  logic         s2_sweep_write,
  input  logic         s2_use_st,
  input  logic [5:0]   s2_st_index,

  input  logic         s4_valid,
  input  logic         s4_lookup,
  input  logic         s4_fill_probe,
  input  logic         s4_fill_write,
  input  logic         s4_sweep_read,
  input  logic         s4_use_st,
  input  logic [9:0]   s4_sid_tag,
  input  logic [5:0]   s4_st_index,

  input  logic [95:0]  install_data,

  output logic         st_hit,
  output logic [15:0]  st_vmid,
  output logic [35:0]  st_s2base,
  output logic [43:0]  st_cdptr,

  output logic         hold,
  output logic         tag0_ce,
  output logic         tag0_we,
  output logic [5:0]   tag0_addr,
  output logic [27:0]  tag0_wdata,
  input  logic [27:0]  tag0_rdata,
  output logic         tag1_ce,
  output logic         tag1_we,
  output logic [5:0]   tag1_addr,
  output logic [27:0]  tag1_wdata,
  input  logic [27:0]  tag1_rdata,
  output logic         data_ce,
  output logic         data_we,
  output logic [7:0]   data_addr,
  output logic [127:0] data_wdata,
  input  logic [127:0] data_rdata
);

  logic advance;
  logic access;
  assign hold = stall || replay_go;
  assign advance = !hold;
  assign access = advance && !mbist_active;

  // read-modify-write state, one tag update in flight
  logic [27:0] rmw_word0;
  logic [27:0] rmw_word1;
  logic        rmw_present;
  logic [1:0]  rmw_victim;
  logic [95:0] rmw_data;
  logic [1:0]  round_robin;

  // stage 2: tag read or write
  logic tag_write;
  assign tag_write = s2_fill_write || s2_sweep_clear || s2_sweep_write;
  assign tag0_ce = access && s2_valid && s2_use_st && !(s2_fill_write && rmw_present);
  assign tag1_ce = tag0_ce;
  assign tag0_we = tag_write;
  assign tag1_we = tag_write;
  assign tag0_addr = s2_st_index;
  assign tag1_addr = s2_st_index;
  assign tag0_wdata = s2_sweep_clear ? 28'd0 : rmw_word0;
  assign tag1_wdata = s2_sweep_clear ? 28'd0 : rmw_word1;

  // stage 4: compare
  logic [13:0] way_field [4];
  logic [3:0]  valid_way;
  logic [3:0]  match;
  logic        hit;
  logic [1:0]  hit_way;
  logic [9:0]  key_tag;
  logic [1:0]  free_way;
  logic        any_free;
  logic [1:0]  victim;
  logic [13:0] new_field;

  assign way_field[0] = tag0_rdata[13:0];
  assign way_field[1] = tag0_rdata[27:14];
  assign way_field[2] = tag1_rdata[13:0];
  assign way_field[3] = tag1_rdata[27:14];
  assign key_tag = s4_sid_tag;

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign valid_way[w] = way_field[w][10];
    assign match[w] = valid_way[w] && (way_field[w][9:0] == key_tag);
  end

  assign hit = |match;
  assign hit_way = {match[2] || match[3], match[1] || match[3]};
  assign any_free = !(&valid_way);
  assign free_way = !valid_way[0] ? 2'd0 : !valid_way[1] ? 2'd1 : !valid_way[2] ? 2'd2 : 2'd3;
  assign victim = any_free ? free_way : round_robin;
  assign new_field = {3'd0, 1'b1, key_tag};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      round_robin <= 2'd0;
    end else if (advance && s4_valid && s4_use_st && s4_fill_probe && !hit && !any_free) begin
      round_robin <= round_robin + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid && s4_use_st && s4_fill_probe) begin
      rmw_present <= hit;
      rmw_victim <= victim;
      rmw_data <= install_data;
      rmw_word0 <= tag0_rdata;
      rmw_word1 <= tag1_rdata;
      case (victim)
        2'd0: rmw_word0[13:0] <= new_field;
        2'd1: rmw_word0[27:14] <= new_field;
        2'd2: rmw_word1[13:0] <= new_field;
        default: rmw_word1[27:14] <= new_field;
      endcase
    end else if (advance && s4_valid && s4_use_st && s4_sweep_read) begin
      // invalidation by stream clears the valid bit of the matching way
      rmw_present <= 1'b0;
      rmw_word0 <= {tag0_rdata[27:25], tag0_rdata[24] && !match[1], tag0_rdata[23:11],
                    tag0_rdata[10] && !match[0], tag0_rdata[9:0]};
      rmw_word1 <= {tag1_rdata[27:25], tag1_rdata[24] && !match[3], tag1_rdata[23:11],
                    tag1_rdata[10] && !match[2], tag1_rdata[9:0]};
    end
  end

  // stage 4: data read on a hit, data write for a fill
  logic data_read;
  logic data_write;
  assign data_read = s4_valid && s4_use_st && s4_lookup && hit;
  assign data_write = s4_valid && s4_use_st && s4_fill_write && !rmw_present;
  assign data_ce = access && (data_read || data_write);
  assign data_we = data_write;
  assign data_addr = {s4_st_index, data_write ? rmw_victim : hit_way};
  assign data_wdata = {32'd0, rmw_data};

  // stages 5 and 6
  logic hit5;
  logic hit6;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit5 <= 1'b0;
      hit6 <= 1'b0;
    end else if (advance) begin
      hit5 <= data_read;
      hit6 <= hit5;
    end
  end

  assign st_hit = hit6;
  assign st_vmid = data_rdata[15:0];
  assign st_s2base = data_rdata[51:16];
  assign st_cdptr = data_rdata[95:52];

endmodule
