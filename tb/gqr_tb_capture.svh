  // fill lines requested in capture mode, where the fill model is not judging and answers nothing
  logic [42:0] capture_lines [$];

  always @(posedge clk)
    if (test_mode && !scan_en && fill_req_valid === 1'b1 && fill_req_ready === 1'b1)
      capture_lines.push_back(fill_req_addr);

  function automatic int capture_requests(logic [47:0] address);
    int count;
    count = 0;
    foreach (capture_lines[i])
      if (capture_lines[i] == address[47:5])
        count++;
    return count;
  endfunction

  // the tester stops every clock while test_mode changes
  task automatic stop_clocks();
    @(negedge clk_raw);
    clk_run = 1'b0;
    @(negedge reg_clk_raw);
    reg_run = 1'b0;
    #20;
  endtask

  task automatic start_clocks();
    @(negedge clk_raw);
    clk_run = 1'b1;
    @(negedge reg_clk_raw);
    reg_run = 1'b1;
  endtask

  task automatic capture_enter();
    stop_clocks();
    core_judge = 1'b0;
    test_mode = 1'b1;
    #20;
    capture_lines.delete();
    start_clocks();
  endtask

  task automatic capture_leave();
    stop_clocks();
    test_mode = 1'b0;
    #20;
    start_clocks();
    core_judge = 1'b1;
  endtask

  // In capture mode a tag register holds the bypass value of its macro's inputs one cycle earlier. Between fills
  // the ST tag write data is the read-modify-write word of the last ST fill, which after four fills of one set
  // holds the fourth fill's tag in way 3. A message with that tag then hits in any set, and a message whose tag is
  // in no way of the two words is fetched.
  task automatic capture_st_tags();
    logic [15:0] sids [4];
    logic [15:0] hit_sid;
    logic [15:0] miss_sid;
    longint unsigned taken;
    invalidate(0, 16'd0, 20'd0);
    for (int i = 0; i < 4; i++) begin
      logic [9:0] tag;
      tag = {2'(3 - i), 8'hA5};
      sids[i] = {tag, tag[5:0] ^ 6'h15};
      make_stream(sids[i], i % GUESTS);
      make_cd(sids[i], 20'd9, queue_of_guest(i % GUESTS));
      send_alone(i % 2, sids[i], 20'd9);
    end
    drain("four fills of one ST set");

    // way 3 holds tag 0x0A5, whose bit 9 is clear; the miss tag differs from every way in bits 9:8 or 7:0
    hit_sid = {sids[3][15:6], 6'h07};
    miss_sid = {10'h05A, 6'h07};
    make_stream(hit_sid, 1);
    make_stream(miss_sid, 2);

    capture_enter();
    taken = u_cmd.accepted;
    send(0, hit_sid, 20'd9);
    cycles(200);
    if (u_cmd.accepted != taken + 1)
      fail("capture mode: ingress did not take the message with the fourth fill's tag");
    if (capture_requests(st_address(hit_sid)) != 0)
      fail("capture mode: a message with the last ST fill's tag was fetched: the tag register missed the write data");

    taken = u_cmd.accepted;
    send(0, miss_sid, 20'd9);
    cycles(200);
    if (u_cmd.accepted != taken + 1)
      fail("capture mode: ingress did not take the message with a tag in no way");
    if (capture_requests(st_address(miss_sid)) != 1)
      fail($sformatf("capture mode: %0d fetches for a message whose tag is in no way, expected 1",
                     capture_requests(st_address(miss_sid))));
  endtask

  // Cycles from the return of the MBIST start write to a core reset at word 32 of the first element (w0) of queue
  // state 1, the tenth memory. The nine before it take 20 operations a word over 1,248 words and drain for 5 cycles
  // each. The write returns 17 cycles after the test starts, and the reset acts 2 cycles after the port falls.
  localparam int MBIST_QS1_CYCLE = 24960 + 9 * 5 - 17 - 2 + 32;

  // The queue-state register file's output changes only on a read, and a core reset keeps it. In capture mode its
  // output register takes the write data, which with the pipeline empty is the queue state just read, so the word
  // circulates and a queue register read returns its fields. After a memory test stopped in a write-only element
  // of queue state 1, QCONS therefore reads the consumer index of the last word read before the test.
  task automatic capture_queue_state();
    logic [31:0] data;
    capture_enter();
    read_register(queue_register(7, REG_QCONS), data);
    if (data[15:0] !== 16'h1234)
      fail($sformatf("capture mode: QCONS reads %h after a test stopped in queue state 1's w0, expected 1234", data));
    capture_leave();
  endtask
