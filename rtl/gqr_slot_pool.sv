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

  // free slots other than the one on offer
  logic [SLOTS-1:0] available;
  logic [SLOTS-1:0] pick_mask;
  logic [SLOTS-1:0] release_mask;
  logic [SLOT_BITS-1:0] pick_slot;
  logic refill;

  // lowest free slot
  always_comb begin
    pick_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (available[i]) begin
        pick_slot = SLOT_BITS'(i);
      end
    end
  end

  assign refill = take || !alloc_valid;

  // decoded by compare, so that an unknown slot number without its strobe changes nothing
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      pick_mask[i] = refill && available[i] && pick_slot == SLOT_BITS'(i);
      release_mask[i] = (release_a && release_a_slot == SLOT_BITS'(i)) || (release_b && release_b_slot == SLOT_BITS'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      available <= '1;
      alloc_valid <= 1'b0;
      alloc_slot <= '0;
    end else begin
      available <= (available & ~pick_mask) | release_mask;
      if (refill) begin
        alloc_valid <= |available;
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
