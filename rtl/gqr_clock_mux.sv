module gqr_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk_out
);

  logic select_functional;

  assign select_functional = !select_scan;

  // The kit has no two-input multiplexer, so an and-or cell takes both selects.
  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk_scan),
    .A2 (select_scan),
    .B1 (clk_functional),
    .B2 (select_functional)
  );

endmodule
