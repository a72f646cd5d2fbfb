module gqr_pick #(
  parameter int COUNT = 16,
  parameter int BITS = $clog2(COUNT)
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [COUNT-1:0] request,
  input  logic             taken,
  output logic             found,
  output logic [BITS-1:0]  index
);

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

endmodule
