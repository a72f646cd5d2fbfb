module gqr_sram_32x46 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [4:0]   addr,
  input  logic [45:0]  wdata,
  input  logic         hold,
  output logic [45:0]  rdata,
  input  logic         bist_en,
  input  logic         bist_select,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [4:0]  macro_addr;
  logic [45:0] macro_wdata;
  logic [45:0] macro_rdata;
  logic [45:0] bypass;
  logic [45:0] rdata_q;

  // bist select and shift gating
  assign macro_ce = !scan_en && (bist_en ? bist_select : ce);
  assign macro_we = !scan_en && (bist_en ? bist_we : we);
  assign macro_addr = bist_en ? bist_addr[4:0] : addr;
  assign macro_wdata = bist_en ? bist_wdata[45:0] : wdata;

  fakeram_32x46 u_macro (
    .rd_out  (macro_rdata),
    .wd_in   (macro_wdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .ce_in   (macro_ce),
    .clk     (clk)
  );

  // macro inputs observed in test mode
  assign bypass = macro_wdata ^ {39'd0, macro_we, macro_ce, macro_addr};

  // output register
  // A running bist ignores hold, because the unit that owns hold may be stalled.
  always_ff @(posedge clk) begin
    if (!hold || bist_en) begin
      rdata_q <= test_mode ? bypass : macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
