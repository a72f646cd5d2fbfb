  // directed cases: the steps and expected writes come from the reference model

  task automatic compare_case_writes(string name);
    for (int q = 0; q < queue_count; q++) begin
      logic [47:0] seen_addr [$];
      logic [255:0] seen_data [$];
      logic [47:0] want_addr [$];
      logic [255:0] want_data [$];
      for (int i = 0; i < captured_queue.size(); i++)
        if (captured_queue[i] == 6'(q)) begin
          seen_addr.push_back(captured_addr[i]);
          seen_data.push_back(captured_data[i]);
        end
      for (int i = 0; i < case_want_queue.size(); i++)
        if (case_want_queue[i] == 6'(q)) begin
          want_addr.push_back(case_want_addr[i]);
          want_data.push_back(case_want_data[i]);
        end
      if (seen_addr.size() != want_addr.size())
        fail($sformatf("case %s: queue %0d got %0d writes, the model expects %0d", name, q, seen_addr.size(),
                       want_addr.size()));
      for (int i = 0; i < seen_addr.size() && i < want_addr.size(); i++)
        if (seen_addr[i] !== want_addr[i] || seen_data[i] !== want_data[i])
          fail($sformatf("case %s: queue %0d write %0d at %h with %h, the model expects %h with %h", name, q, i,
                         seen_addr[i], seen_data[i], want_addr[i], want_data[i]));
    end
  endtask

  task automatic test_cases();
    string name;
    bring_up();
    load_cases();
    name = "";
    foreach (case_steps[i]) begin
      case_step_t step;
      step = case_steps[i];
      case (step.op)
        CASE_BEGIN: begin
          int index;
          index = int'(step.a);
          name = case_names[index];
          $display("BENCH case %s", name);
          tables.clear();
          u_axi.error_address.delete();
          axi_defaults();
          set_fill(10, 0);
          core_reset(8);
          captured_queue.delete();
          captured_addr.delete();
          captured_data.delete();
          case_want_queue.delete();
          case_want_addr.delete();
          case_want_data.delete();
          capture = 1'b1;
        end
        CASE_MEMORY: tables.write_line(step.a[42:0], step.line);
        CASE_FILL_ERROR: tables.set_error({step.a[42:0], 5'd0}, step.b[0]);
        CASE_AXI_ERROR: u_axi.error_address[step.a[47:0]] = 1'b1;
        CASE_WRITE: write_register(step.a[11:0], step.b[31:0]);
        CASE_READ: reg_expect(step.a[11:0], step.b[31:0], step.line[31:0], $sformatf("case %s", name));
        CASE_MESSAGE: send_message(int'(step.a), step.line[127:0]);
        CASE_DRAIN: drain($sformatf("case %s", name));
        CASE_WAIT: cycles(int'(step.a));
        CASE_EXPECT: begin
          case_want_queue.push_back(step.a[5:0]);
          case_want_addr.push_back(step.b[47:0]);
          case_want_data.push_back(step.line);
        end
        CASE_FILL_LATENCY: set_fill(int'(step.a), 0);
        CASE_END: begin
          drain($sformatf("case %s", name));
          compare_case_writes(name);
          capture = 1'b0;
        end
        default: fail($sformatf("unknown case step %0d", step.op));
      endcase
    end
    if (case_names.size() == 0)
      fail("no directed cases");
  endtask
