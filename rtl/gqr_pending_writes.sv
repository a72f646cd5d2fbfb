module gqr_pending_writes #(
  parameter int QUEUES = 64,
  parameter int COUNT_BITS = 7,
  parameter int QUEUE_BITS = $clog2(QUEUES)
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,

  input  logic                          issue,
  input  logic [QUEUE_BITS-1:0]         issue_queue,
  output logic [COUNT_BITS-1:0]         issue_queue_count,
  input  logic                          complete,
  input  logic [QUEUE_BITS-1:0]         complete_queue
);

  logic [QUEUES-1:0][COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] issue_next;
  logic [COUNT_BITS-1:0] complete_next;
  logic [QUEUES-1:0]     issue_hit;
  logic [QUEUES-1:0]     complete_hit;
  logic [QUEUES-1:0]     queue_clk;

  // one incrementer and one decrementer for all queues
  assign issue_queue_count = count[issue_queue];
  assign issue_next = issue_queue_count + COUNT_BITS'(1);
  assign complete_next = count[complete_queue] - COUNT_BITS'(1);

  // decoded by compare, so that an unknown queue number without its strobe leaves every enable low
  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      issue_hit[q] = issue && issue_queue == QUEUE_BITS'(q);
      complete_hit[q] = complete && complete_queue == QUEUE_BITS'(q);
    end
  end

  // A queue's counter is clocked only when it changes. An issue and a completion of one queue in the same cycle
  // cancel, so that counter is not clocked at all.
  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    gqr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((issue_hit[q] ^ complete_hit[q]) || !reset_n),
      .test_enable (scan_en),
      .clk_gated   (queue_clk[q])
    );

    logic [COUNT_BITS-1:0] value;

    always_ff @(posedge queue_clk[q]) begin
      if (!reset_n) begin
        value <= '0;
      end else begin
        value <= issue_hit[q] ? issue_next : complete_next;
      end
    end

    assign count[q] = value;
  end

endmodule
