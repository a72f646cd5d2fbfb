module gqr_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic reset_n
);

  logic stage1;
  logic stage2;

  // The stages have no reset and shift the port in, so assertion also waits two
  // edges and the clock must run while the port is low. No scan flop of the kit
  // has an asynchronous clear.
  always_ff @(posedge clk) begin
    stage1 <= rst_port_n;
    stage2 <= stage1;
  end

  // test mode hands the reset to the port
  assign reset_n = test_mode ? rst_port_n : stage2;

endmodule
