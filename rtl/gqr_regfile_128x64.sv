module gqr_regfile_128x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ren,
  input  logic [6:0]   raddr,
  input  logic         hold,
  output logic [63:0]  rdata,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [63:0]  wdata,
  input  logic         bist_en,
  input  logic         bist_select,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wdata
);

  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic [63:0] bypass;
  logic [63:0] rdata_q;

  // bist select and shift gating
  assign macro_ren = !scan_en && (bist_en ? bist_select && !bist_we : ren);
  assign macro_wen = !scan_en && (bist_en ? bist_select && bist_we : wen);
  assign macro_raddr = bist_en ? bist_addr[6:0] : raddr;
  assign macro_waddr = bist_en ? bist_addr[6:0] : waddr;
  assign macro_wdata = bist_en ? bist_wdata[63:0] : wdata;

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_rdata),
    .wdata_in  (macro_wdata),
    .raddr_in  (macro_raddr),
    .waddr_in  (macro_waddr),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_wen),
    .ren_in    (macro_ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  // macro inputs observed in test mode
  assign bypass = macro_wdata ^ {48'd0, macro_ren, macro_wen, macro_raddr, macro_waddr};

  // output register
  // A running bist ignores hold, because the unit that owns hold may be stalled.
  always_ff @(posedge clk) begin
    if (!hold || bist_en) begin
      rdata_q <= test_mode ? bypass : macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
