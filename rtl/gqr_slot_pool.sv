module gqr_slot_pool #(
  parameter int SLOTS = 128,
  parameter int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic                 take,
  output logic [SLOT_BITS-1:0] alloc_slot,
  output logic                 alloc_valid,
  output logic [SLOT_BITS:0]   free_count,

  input  logic                 release_a,
  input  logic [SLOT_BITS-1:0] release_a_slot,
  input  logic                 release_b,
  input  logic [SLOT_BITS-1:0] release_b_slot
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = SLOTS / GROUP_SIZE;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LOCAL_BITS = $clog2(GROUP_SIZE);

  // free slots other than the one on offer
  logic [SLOTS-1:0] available;
  logic [SLOTS-1:0] pick_mask;
  logic [SLOTS-1:0] release_mask;
  logic [SLOT_BITS-1:0] pick_slot;
  logic refill;

  // The pick is made in two levels, and the first level (which group holds a free slot) is a register kept
  // equal to the OR of each group, so that the 128-way search does not end at the available flops.
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_select;
  logic [GROUPS-1:0] group_multiple;
  logic [GROUPS-1:0] group_release;
  logic [SLOTS-1:0] local_first;
  logic [LOCAL_BITS-1:0] local_index [GROUPS];
  logic [GROUP_BITS-1:0] group_index;
  logic [LOCAL_BITS-1:0] selected_index;

  assign refill = take || !alloc_valid;

  // lowest group with a free slot
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_select[g] = group_any[g];
      for (int k = 0; k < g; k++) begin
        group_select[g] = group_select[g] && !group_any[k];
      end
    end
  end

  // lowest free slot of each group
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      local_index[g] = '0;
      for (int j = 0; j < GROUP_SIZE; j++) begin
        local_first[g * GROUP_SIZE + j] = available[g * GROUP_SIZE + j];
        for (int k = 0; k < j; k++) begin
          local_first[g * GROUP_SIZE + j] = local_first[g * GROUP_SIZE + j] && !available[g * GROUP_SIZE + k];
        end
      end
      for (int j = 0; j < GROUP_SIZE; j++) begin
        if (local_first[g * GROUP_SIZE + j]) begin
          local_index[g] = local_index[g] | LOCAL_BITS'(j);
        end
      end
      group_multiple[g] = |(available[g * GROUP_SIZE +: GROUP_SIZE] & ~local_first[g * GROUP_SIZE +: GROUP_SIZE]);
    end
  end

  // slot number of the pick
  always_comb begin
    group_index = '0;
    selected_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_select[g]) begin
        group_index = group_index | GROUP_BITS'(g);
        selected_index = selected_index | local_index[g];
      end
    end
  end

  assign pick_slot = {group_index, selected_index};

  // decoded by compare, so that an unknown slot number without its strobe changes nothing
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pick_mask[i] = refill && group_select[i / GROUP_SIZE] && local_first[i];
      release_mask[i] = (release_a && release_a_slot == SLOT_BITS'(i)) || (release_b && release_b_slot == SLOT_BITS'(i));
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_release[g] = |release_mask[g * GROUP_SIZE +: GROUP_SIZE];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      available <= '1;
      group_any <= '1;
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
    end else begin
      available <= (available & ~pick_mask) | release_mask;
      group_any <= (group_any & ~(group_select & {GROUPS{refill}} & ~group_multiple)) | group_release;
      if (refill) begin
        alloc_valid <= |group_any;
        alloc_slot <= pick_slot;
      end
    end
  end

  // slots not held by a message, the one on offer included
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count <= (SLOT_BITS + 1)'(SLOTS);
    end else begin
      free_count <= free_count - (SLOT_BITS + 1)'(take) + (SLOT_BITS + 1)'(release_a) + (SLOT_BITS + 1)'(release_b);
    end
  end

endmodule
