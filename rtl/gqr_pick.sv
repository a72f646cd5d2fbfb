module gqr_pick #(
  parameter int COUNT = 16,
  parameter int BITS = $clog2(COUNT),
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [COUNT-1:0] request,
  input  logic             taken,
  output logic             found,
  output logic [BITS-1:0]  index
);

  if (GROUP == 0) begin : g_flat
    // round robin: the lowest request above the last one taken, else the lowest request
    logic [BITS-1:0]  last;
    logic [COUNT-1:0] above;
    logic [COUNT-1:0] upper;
    logic [BITS-1:0]  upper_index;
    logic [BITS-1:0]  lower_index;

    for (genvar i = 0; i < COUNT; i++) begin : g_above
      assign above[i] = BITS'(i) > last;
    end

    assign upper = request & above;

    always_comb begin
      upper_index = '0;
      lower_index = '0;
      for (int i = COUNT - 1; i >= 0; i--) begin
        if (upper[i]) begin
          upper_index = BITS'(i);
        end
        if (request[i]) begin
          lower_index = BITS'(i);
        end
      end
    end

    assign found = |request;
    assign index = |upper ? upper_index : lower_index;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last <= '0;
      end else if (taken && found) begin
        last <= index;
      end
    end
  end else begin : g_grouped
    // Two levels with a register between them: each group's pick is registered and the second level picks
    // among the groups, so the result is one cycle old and the user checks it against its request.
    localparam int GROUPS = COUNT / GROUP;
    localparam int GROUP_BITS = $clog2(GROUP);
    localparam int SELECT_BITS = $clog2(GROUPS);

    logic [GROUPS-1:0]      group_found;
    logic [GROUP_BITS-1:0]  group_index [GROUPS];
    logic [GROUPS-1:0]      group_found_q;
    logic [GROUP_BITS-1:0]  group_index_q [GROUPS];
    logic [SELECT_BITS-1:0] select;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      gqr_pick #(
        .COUNT (GROUP),
        .BITS  (GROUP_BITS)
      ) u_group_pick (
        .clk     (clk),
        .reset_n (reset_n),
        .request (request[g * GROUP +: GROUP]),
        .taken   (taken && select == SELECT_BITS'(g)),
        .found   (group_found[g]),
        .index   (group_index[g])
      );

      always_ff @(posedge clk) begin
        group_index_q[g] <= group_index[g];
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        group_found_q <= '0;
      end else begin
        group_found_q <= group_found;
      end
    end

    gqr_pick #(
      .COUNT (GROUPS),
      .BITS  (SELECT_BITS)
    ) u_select_pick (
      .clk     (clk),
      .reset_n (reset_n),
      .request (group_found_q),
      .taken   (taken),
      .found   (found),
      .index   (select)
    );

    assign index = {select, group_index_q[select]};
  end

endmodule
