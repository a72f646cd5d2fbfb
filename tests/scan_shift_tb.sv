`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         cmd_valid = 1'b0;
  logic [127:0] cmd_data = '0;
  logic         prq_valid = 1'b0;
  logic [127:0] prq_data = '0;
  logic         fill_req_ready = 1'b0;
  logic         fill_rsp_valid = 1'b0;
  logic [4:0]   fill_rsp_id = '0;
  logic [255:0] fill_rsp_data = '0;
  logic         fill_rsp_err = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready = 1'b0;
  logic         axi_bvalid = 1'b0;
  logic [5:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:2]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_clk0 = 1'b0;
  logic         scan_clk1 = 1'b0;
  logic         scan_clk2 = 1'b0;
  logic         scan_clk3 = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         cmd_ready;
  logic         prq_ready;
  logic         fill_req_valid;
  logic [47:5]  fill_req_addr;
  logic [4:0]   fill_req_id;
  logic         fill_rsp_ready;
  logic         axi_awvalid;
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_err;
  logic [15:0]  scan_out;

  // chain lengths, scan output polarity, the cell, clock and latch probes, written from the chain description
  `include "scan_chains.svh"

  gqr_top dut (.*);

  int          shifts;
  integer      seed;
  int          reg_clk_lag_ps;
  logic [15:0] pattern [];
  int          stream_errors;
  int          cell_errors;
  int          clock_errors;
  int          latch_errors;
  int          checked [CHAIN_COUNT];
  int          mismatched [CHAIN_COUNT];

  // a cell holds the bit shifted in POSITION shifts ago, inverted once for each flop before it
  function automatic void check_cell(int chain, int position, bit inverted, logic qn, int shift, string name);
    logic held;
    if (position > shift) begin
      return;
    end
    held = pattern[shift - position][chain] ^ inverted;
    if (qn !== ~held) begin
      cell_errors++;
      if (cell_errors <= 10) begin
        $display("cell mismatch: chain %0d position %0d %s after shift %0d: QN %b, expected %b",
                 chain, position, name, shift, qn, ~held);
      end
    end
  endfunction

  // A cell on the named clock holds the previous bit just before that clock's rising edge and the new bit
  // just after it, so a cell on another clock shows up wherever two successive bits differ.
  function automatic void check_edge(int chain, int position, bit inverted, logic qn, int shift, bit after,
                                     string name, string clock);
    logic held;
    int index;
    index = shift - position - (after ? 0 : 1);
    if (index < 0) begin
      return;
    end
    held = pattern[index][chain] ^ inverted;
    if (qn !== ~held) begin
      clock_errors++;
      if (clock_errors <= 10) begin
        $display("clock mismatch: chain %0d position %0d %s %s the rising edge of %s in shift %0d: QN %b, expected %b",
                 chain, position, name, after ? "after" : "before", clock, shift, qn, ~held);
      end
    end
  endfunction

  // A lockup latch after the cell at POSITION passes that cell's output while its clock is low and holds
  // the previous one while it is high.
  function automatic void check_latch(int chain, int position, bit inverted, logic q, logic clock_high,
                                      int shift, string name);
    logic expected;
    int index;
    index = shift - position - (clock_high ? 1 : 0);
    if (index < 0) begin
      return;
    end
    expected = pattern[index][chain] ^ inverted;
    if (q !== expected) begin
      latch_errors++;
      if (latch_errors <= 10) begin
        $display("latch mismatch: chain %0d %s after position %0d in shift %0d: Q %b, expected %b", chain, name,
                 position, shift, q, expected);
      end
    end
  endfunction

  task automatic check_stream(int shift);
    logic expected;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (shift < CHAIN_LENGTH[chain] - 1) begin
        continue;
      end
      expected = pattern[shift - CHAIN_LENGTH[chain] + 1][chain] ^ OUT_INVERTED[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatched[chain]++;
        stream_errors++;
        if (mismatched[chain] <= 3) begin
          $display("stream mismatch: scan_out[%0d] after shift %0d is %b, expected %b", chain, shift,
                   scan_out[chain], expected);
        end
      end
    end
  endtask

  // One shift is 10 ns. The group clocks rise 2.5 ns apart and reg_clk with scan_clk3; scan_in
  // changes 0.5 ns before the first edge and scan_out is read after the last. A run with reg_clk
  // late by up to 1 ns shows the hold margin of the lockup latch into the reg_clk flops, which
  // simulation without delays can't see while the two clocks rise together.
  task automatic pulse(ref logic clock, input realtime delay);
    #(delay);
    repeat (shifts) begin
      clock = 1'b1;
      #5.0;
      clock = 1'b0;
      #5.0;
    end
  endtask

  // probes 0.1 ns either side of every rising edge of each shift, in time order
  task automatic probe_edges();
    realtime rising [5];
    realtime times [10];
    int clocks [10];
    bit afters [10];
    realtime elapsed;
    realtime swap_time;
    int swap_clock;
    bit swap_after;
    rising = '{0.0, 2.5, 5.0, 7.5, 7.5 + reg_clk_lag_ps / 1000.0};
    for (int event_index = 0; event_index < 10; event_index++) begin
      times[event_index] = rising[event_index / 2] + (event_index % 2 ? 0.1 : -0.1);
      clocks[event_index] = event_index / 2;
      afters[event_index] = event_index % 2;
    end
    for (int outer = 1; outer < 10; outer++) begin
      for (int inner = outer; inner > 0 && times[inner] < times[inner - 1]; inner--) begin
        swap_time = times[inner];
        times[inner] = times[inner - 1];
        times[inner - 1] = swap_time;
        swap_clock = clocks[inner];
        clocks[inner] = clocks[inner - 1];
        clocks[inner - 1] = swap_clock;
        swap_after = afters[inner];
        afters[inner] = afters[inner - 1];
        afters[inner - 1] = swap_after;
      end
    end
    elapsed = 0.0;
    for (int shift = 0; shift < shifts; shift++) begin
      for (int event_index = 0; event_index < 10; event_index++) begin
        if (10.0 * shift + times[event_index] < elapsed) begin
          continue;
        end
        #(10.0 * shift + times[event_index] - elapsed);
        elapsed = 10.0 * shift + times[event_index];
        check_clocked(shift, clocks[event_index], afters[event_index]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("shifts=%d", shifts)) begin
      shifts = 2 * LONGEST + 32;
    end
    if (!$value$plusargs("reg_clk_lag_ps=%d", reg_clk_lag_ps)) begin
      reg_clk_lag_ps = 0;
    end
    if (reg_clk_lag_ps < 0 || reg_clk_lag_ps > 1000) begin
      $fatal(1, "reg_clk may lag scan_clk3 by 0 to 1000 ps");
    end
    $display("shifting %0d patterns through %0d chains of up to %0d cells, seed %0d, reg_clk %0d ps after scan_clk3",
             shifts, CHAIN_COUNT, LONGEST, seed, reg_clk_lag_ps);
    pattern = new[shifts + 1];
    foreach (pattern[index]) begin
      pattern[index] = $random(seed);
    end

    #9.5;
    scan_in = pattern[0];
    #0.5;
    fork
      pulse(scan_clk0, 0.0);
      pulse(scan_clk1, 2.5);
      pulse(scan_clk2, 5.0);
      pulse(scan_clk3, 7.5);
      pulse(reg_clk, 7.5 + reg_clk_lag_ps / 1000.0);
      probe_edges();
      begin
        #9.0;
        for (int shift = 0; shift < shifts; shift++) begin
          check_stream(shift);
          check_latches(shift);
          if (shift >= shifts - CELL_SHIFTS) begin
            check_cells(shift);
          end
          #0.5;
          scan_in = pattern[shift + 1];
          #9.5;
        end
      end
    join

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: %0d cells, %0d bits checked, %0d mismatched", chain, CHAIN_LENGTH[chain],
               checked[chain], mismatched[chain]);
      if (checked[chain] <= CHAIN_LENGTH[chain]) begin
        stream_errors++;
        $display("chain %0d: pattern shorter than twice the chain", chain);
      end
    end
    $display("cells checked over the last %0d shifts: %0d mismatches", CELL_SHIFTS, cell_errors);
    $display("segment ends checked at their clock edges: %0d mismatches", clock_errors);
    $display("lockup latches checked: %0d mismatches", latch_errors);
    if (stream_errors || cell_errors || clock_errors || latch_errors) begin
      $error("SCAN SHIFT FAIL: %0d stream, %0d cell, %0d clock and %0d latch mismatches", stream_errors,
             cell_errors, clock_errors, latch_errors);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
