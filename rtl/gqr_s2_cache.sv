module gqr_s2_cache #(
  parameter int WALKER_BITS = 5
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   mbist_active,

  input  logic                   op_valid,
  input  logic                   op_fill,
  input  logic [WALKER_BITS-1:0] op_walker,
  input  logic [15:0]            op_vmid,
  input  logic [35:0]            op_page,
  input  logic [35:0]            op_ppn,

  output logic                   result_valid,
  output logic [WALKER_BITS-1:0] result_walker,
  output logic                   result_hit,
  output logic [35:0]            result_ppn,
  output logic [15:0]            result_vmid,
  output logic [35:0]            result_page,

  input  logic                   clear_all,
  input  logic                   clear_vmid_valid,
  input  logic [15:0]            clear_vmid,

  output logic                   hold,
  output logic                   data_ce,
  output logic                   data_we,
  output logic [4:0]             data_addr,
  output logic [45:0]            data_wdata,
  input  logic [45:0]            data_rdata
);

  localparam int ENTRIES = 32;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = ENTRIES / GROUPS;

  // key registers, one copy for each group of eight entries to cut the fanout
  logic [15:0]            key_vmid [GROUPS];
  logic [35:0]            key_page [GROUPS];
  logic                   key_valid;
  logic                   key_fill;
  logic [WALKER_BITS-1:0] key_walker;
  logic [35:0]            key_ppn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= op_valid && !mbist_active;
    end
  end

  always_ff @(posedge clk) begin
    key_fill <= op_fill;
    key_walker <= op_walker;
    key_ppn <= op_ppn;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_key
    always_ff @(posedge clk) begin
      key_vmid[g] <= op_vmid;
      key_page[g] <= op_page;
    end
  end

  // tags in flops
  logic [ENTRIES-1:0] tag_valid;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] vmid_match;
  logic [ENTRIES-1:0] install;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        tag_clock;
    logic [15:0] tag_vmid;
    logic [35:0] tag_page;

    gqr_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (install[e]),
      .test_enable (scan_en),
      .clk_gated   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag_vmid <= key_vmid[e / GROUP_SIZE];
      tag_page <= key_page[e / GROUP_SIZE];
    end

    assign match[e] = tag_valid[e] && (tag_vmid == key_vmid[e / GROUP_SIZE]) && (tag_page == key_page[e / GROUP_SIZE]);
    assign vmid_match[e] = tag_vmid == clear_vmid;
  end

  // one-cycle compare and select into the data address
  logic       hit;
  logic [4:0] hit_index;
  logic [4:0] free_index;
  logic       any_free;
  logic [4:0] victim;
  logic [4:0] round_robin;
  logic       write;

  assign hit = |match;

  always_comb begin
    hit_index = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (match[e]) begin
        hit_index = hit_index | 5'(e);
      end
    end
  end

  always_comb begin
    free_index = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!tag_valid[e]) begin
        free_index = 5'(e);
      end
    end
  end

  assign any_free = !(&tag_valid);
  assign victim = any_free ? free_index : round_robin;
  assign write = key_valid && key_fill && !hit;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_install
    assign install[e] = write && (victim == 5'(e));
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
      round_robin <= 5'd0;
    end else begin
      if (write && !any_free) begin
        round_robin <= round_robin + 5'd1;
      end
      if (clear_all) begin
        tag_valid <= '0;
      end else if (clear_vmid_valid) begin
        tag_valid <= tag_valid & ~vmid_match;
      end else begin
        tag_valid <= tag_valid | install;
      end
    end
  end

  assign hold = 1'b0;
  assign data_ce = key_valid && (write || (!key_fill && hit));
  assign data_we = write;
  assign data_addr = write ? victim : hit_index;
  assign data_wdata = {10'd0, key_ppn};

  // result two cycles after the compare
  logic                   lookup_c;
  logic                   hit_c;
  logic [WALKER_BITS-1:0] walker_c;
  logic                   lookup_d;
  logic                   hit_d;
  logic [WALKER_BITS-1:0] walker_d;
  logic [15:0]            vmid_c;
  logic [35:0]            page_c;
  logic [15:0]            vmid_d;
  logic [35:0]            page_d;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_c <= 1'b0;
      lookup_d <= 1'b0;
    end else begin
      lookup_c <= key_valid && !key_fill;
      lookup_d <= lookup_c;
    end
  end

  always_ff @(posedge clk) begin
    hit_c <= hit;
    walker_c <= key_walker;
    vmid_c <= key_vmid[0];
    page_c <= key_page[0];
    hit_d <= hit_c;
    walker_d <= walker_c;
    vmid_d <= vmid_c;
    page_d <= page_c;
  end

  assign result_valid = lookup_d;
  assign result_walker = walker_d;
  assign result_hit = hit_d;
  assign result_ppn = data_rdata[35:0];
  assign result_vmid = vmid_d;
  assign result_page = page_d;

endmodule
