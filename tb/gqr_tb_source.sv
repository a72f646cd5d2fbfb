module gqr_tb_source (
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [127:0] data
);
  import gqr_tb_pkg::*;

  logic [127:0] pending [$];
  logic [63:0] random_state = 64'd1;
  int gap_percent = 0;
  bit hold = 1'b0;
  bit offer_in_reset = 1'b0;
  bit was_reset = 1'b1;
  longint unsigned accepted = 0;
  longint unsigned offered_cycles = 0;

  logic valid_q = 1'b0;
  logic [127:0] data_q = '0;

  // inputs of the block change on the falling edge, half a cycle from the edge that samples them
  always @(negedge clk) begin
    valid <= valid_q;
    data <= data_q;
  end

  function automatic int draw(int range);
    random_state = next_random(random_state);
    return int'(random_state[31:0] % 32'(range));
  endfunction

  function automatic void push(logic [127:0] message);
    pending.push_back(message);
  endfunction

  function automatic int backlog();
    return pending.size() + (valid_q ? 1 : 0);
  endfunction

  function automatic void flush();
    pending.delete();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!was_reset)
        pending.delete();
      was_reset <= 1'b1;
      valid_q <= offer_in_reset;
      data_q <= {4{32'hBAD0_0BAD}};
    end else begin
      bit free;
      was_reset <= 1'b0;
      free = !valid_q || was_reset;
      if (valid_q && !was_reset && ready === 1'b1) begin
        accepted <= accepted + 1;
        free = 1'b1;
      end
      if (valid_q && !was_reset)
        offered_cycles <= offered_cycles + 1;
      if (free) begin
        if (pending.size() > 0 && !hold && (gap_percent == 0 || draw(100) >= gap_percent)) begin
          valid_q <= 1'b1;
          data_q <= pending.pop_front();
        end else begin
          valid_q <= 1'b0;
        end
      end
    end
  end
endmodule
