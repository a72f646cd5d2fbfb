module gqr_mbist (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic [11:0]  fail,
  output logic         bist_en,
  output logic [11:0]  bist_select,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic [127:0] bist_wdata,
  input  logic [27:0]  rdata_st_tag0,
  input  logic [27:0]  rdata_st_tag1,
  input  logic [127:0] rdata_st_data,
  input  logic [63:0]  rdata_cd_tag0,
  input  logic [63:0]  rdata_cd_tag1,
  input  logic [127:0] rdata_cd_data0,
  input  logic [127:0] rdata_cd_data1,
  input  logic [45:0]  rdata_s2_data,
  input  logic [63:0]  rdata_qs0,
  input  logic [63:0]  rdata_qs1,
  input  logic [63:0]  rdata_stg0,
  input  logic [63:0]  rdata_stg1
);

  logic         running_q;
  logic         draining_q;
  logic         done_q;
  logic [11:0]  fail_q;
  logic [11:0]  memory_q;
  logic         checker_q;
  logic [2:0]   element_q;
  logic         second_q;
  logic [7:0]   address_q;

  logic [11:0]  select_q;
  logic         write_q;
  logic [7:0]   addr_q;
  logic         even_q;
  logic         odd_q;
  logic         read_q;

  logic         read1_q;
  logic         read2_q;
  logic         read3_q;
  logic         even1_q;
  logic         even2_q;
  logic         even3_q;
  logic         odd1_q;
  logic         odd2_q;
  logic         odd3_q;
  logic [127:0] word_q;
  logic [3:0]   group_q;

  logic         depth_32;
  logic         depth_128;
  logic         depth_256;
  logic [7:0]   last_address;
  logic         has_read;
  logic         has_write;
  logic         op_write;
  logic         op_value;
  logic         address_done;
  logic         descending;
  logic         element_done;
  logic         pipe_empty;
  logic         issue;
  logic [127:0] word;
  logic [127:0] difference;
  logic         uses_28_45;
  logic         uses_46_63;
  logic         uses_64_127;
  logic         mismatch;

  // memory geometry
  assign depth_32 = memory_q[7];
  assign depth_128 = memory_q[3] || memory_q[4] || memory_q[10] || memory_q[11];
  assign depth_256 = memory_q[2] || memory_q[5] || memory_q[6];
  assign last_address = {depth_256, depth_256 || depth_128, !depth_32, 5'b11111};

  // march c- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign has_read = element_q != 3'd0;
  assign has_write = element_q != 3'd5;
  assign op_write = has_write && (second_q || !has_read);
  assign op_value = op_write ? element_q[0] : !element_q[0];
  assign address_done = !has_read || !has_write || second_q;
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign element_done = address_done && (descending ? address_q == 8'd0 : address_q == last_address);
  assign issue = running_q && !draining_q;
  assign pipe_empty = !read_q && !read1_q && !read2_q && !read3_q;

  // sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running_q <= 1'b0;
      draining_q <= 1'b0;
      done_q <= 1'b0;
      memory_q <= 12'd0;
      checker_q <= 1'b0;
      element_q <= 3'd0;
      second_q <= 1'b0;
      address_q <= 8'd0;
    end else if (!running_q) begin
      if (start) begin
        running_q <= 1'b1;
        done_q <= 1'b0;
        memory_q <= 12'd1;
        checker_q <= 1'b0;
        element_q <= 3'd0;
        second_q <= 1'b0;
        address_q <= 8'd0;
      end
    end else if (draining_q) begin
      if (pipe_empty) begin
        draining_q <= 1'b0;
        memory_q <= memory_q << 1;
        checker_q <= 1'b0;
        if (memory_q[11]) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
        end
      end
    end else if (!address_done) begin
      second_q <= 1'b1;
    end else begin
      second_q <= 1'b0;
      if (!element_done) begin
        address_q <= descending ? address_q - 8'd1 : address_q + 8'd1;
      end else if (element_q != 3'd5) begin
        element_q <= element_q + 3'd1;
        address_q <= (element_q == 3'd2 || element_q == 3'd3) ? last_address : 8'd0;
      end else begin
        element_q <= 3'd0;
        address_q <= 8'd0;
        checker_q <= 1'b1;
        draining_q <= checker_q;
      end
    end
  end

  // issue registers
  // The checkerboard flips with the address so that neighbouring words differ too.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_q <= 12'd0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      select_q <= issue ? memory_q : 12'd0;
      write_q <= issue && op_write;
      read_q <= issue && !op_write;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= address_q;
    even_q <= op_value ^ (checker_q && address_q[0]);
    odd_q <= op_value ^ (checker_q && !address_q[0]);
  end

  // expected data, aligned with the two-cycle read and the capture below
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read1_q <= 1'b0;
      read2_q <= 1'b0;
      read3_q <= 1'b0;
    end else begin
      read1_q <= read_q;
      read2_q <= read1_q;
      read3_q <= read2_q;
    end
  end

  always_ff @(posedge clk) begin
    even1_q <= even_q;
    even2_q <= even1_q;
    even3_q <= even2_q;
    odd1_q <= odd_q;
    odd2_q <= odd1_q;
    odd3_q <= odd2_q;
  end

  // read data capture
  assign word = ({128{memory_q[0]}} & {100'd0, rdata_st_tag0})
              | ({128{memory_q[1]}} & {100'd0, rdata_st_tag1})
              | ({128{memory_q[2]}} & rdata_st_data)
              | ({128{memory_q[3]}} & {64'd0, rdata_cd_tag0})
              | ({128{memory_q[4]}} & {64'd0, rdata_cd_tag1})
              | ({128{memory_q[5]}} & rdata_cd_data0)
              | ({128{memory_q[6]}} & rdata_cd_data1)
              | ({128{memory_q[7]}} & {82'd0, rdata_s2_data})
              | ({128{memory_q[8]}} & {64'd0, rdata_qs0})
              | ({128{memory_q[9]}} & {64'd0, rdata_qs1})
              | ({128{memory_q[10]}} & {64'd0, rdata_stg0})
              | ({128{memory_q[11]}} & {64'd0, rdata_stg1});

  always_ff @(posedge clk) begin
    word_q <= word;
  end

  // compare by width group
  assign difference = word_q ^ {64{odd3_q, even3_q}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_q <= 4'd0;
    end else begin
      group_q[0] <= read3_q && (|difference[27:0]);
      group_q[1] <= read3_q && (|difference[45:28]);
      group_q[2] <= read3_q && (|difference[63:46]);
      group_q[3] <= read3_q && (|difference[127:64]);
    end
  end

  assign uses_28_45 = !memory_q[0] && !memory_q[1];
  assign uses_46_63 = uses_28_45 && !memory_q[7];
  assign uses_64_127 = memory_q[2] || memory_q[5] || memory_q[6];
  assign mismatch = group_q[0]
                 || (group_q[1] && uses_28_45)
                 || (group_q[2] && uses_46_63)
                 || (group_q[3] && uses_64_127);

  // fail record
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail_q <= 12'd0;
    end else if (start && !running_q) begin
      fail_q <= 12'd0;
    end else if (mismatch) begin
      fail_q <= fail_q | memory_q;
    end
  end

  assign busy = running_q;
  assign done = done_q;
  assign fail = fail_q;
  assign bist_en = running_q;
  assign bist_select = select_q;
  assign bist_we = write_q;
  assign bist_addr = addr_q;
  assign bist_wdata = {64{odd_q, even_q}};

endmodule
