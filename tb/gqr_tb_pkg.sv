package gqr_tb_pkg;

  // block constants
  localparam int MISS_ENTRIES = 8;
  localparam int STAGING_SLOTS = 128;
  localparam int QUEUES = 64;
  localparam int GUESTS = 8;
  localparam logic [31:0] ID_VALUE = 32'h4751_5203;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_CONFIG = 12'h00C;
  localparam logic [11:0] REG_ST_BASE_LO = 12'h010;
  localparam logic [11:0] REG_ST_BASE_HI = 12'h014;
  localparam logic [11:0] REG_INV = 12'h020;
  localparam logic [11:0] REG_INV_SSID = 12'h024;
  localparam logic [11:0] REG_ERR_LOG0 = 12'h030;
  localparam logic [11:0] REG_ERR_LOG1 = 12'h034;
  localparam logic [11:0] REG_ERR_COUNT = 12'h038;
  localparam logic [11:0] REG_MSG_COUNT = 12'h040;
  localparam logic [11:0] REG_WRITE_COUNT = 12'h044;
  localparam logic [11:0] REG_DROP_COUNT = 12'h048;
  localparam logic [11:0] REG_FETCH_COUNT = 12'h04C;
  localparam logic [11:0] REG_MBIST = 12'h050;
  localparam logic [11:0] REG_QBASE_LO = 12'h800;
  localparam logic [11:0] REG_QBASE_HI = 12'h804;
  localparam logic [11:0] REG_QCFG = 12'h808;
  localparam logic [11:0] REG_QPROD = 12'h80C;
  localparam logic [11:0] REG_QCONS = 12'h810;
  localparam logic [11:0] REG_QSTAT = 12'h814;
  localparam logic [11:0] REG_QWIDX = 12'h818;

  // drop and error causes
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_ST_INVALID = 1;
  localparam int CAUSE_CD_INVALID = 2;
  localparam int CAUSE_S2_INVALID = 3;
  localparam int CAUSE_FILL_ERROR = 4;
  localparam int CAUSE_VMID = 5;
  localparam int CAUSE_DISABLED = 6;
  localparam int CAUSE_WRITE_ERROR = 7;
  localparam int CAUSE_STRAY = 8;

  // unexpected fill responses that the bench's responder can offer
  localparam int STRAY_ID = 0;
  localparam int STRAY_IDLE = 1;
  localparam int STRAY_REPEAT = 2;
  localparam int STRAY_WAITING = 3;
  localparam int STRAY_AGAIN = 4;
  localparam int STRAY_OLD = 5;

  // real responses offered around their request's handshake, judged when they are taken
  localparam int RESPONSE_EARLY = 6;
  localparam int RESPONSE_SAME_CYCLE = 7;
  localparam int RESPONSE_NEXT_CYCLE = 8;

  // a response with given data for a slot whose request has been taken, used as that request's response
  localparam int RESPONSE_STALE = 9;

  // the outcome of one message as the specification gives it
  typedef struct packed {
    logic [2:0] cause;
    logic [5:0] queue;
    logic [15:0] vmid;
  } outcome_t;

  // steps of the directed cases, as the case generator writes them
  localparam int CASE_BEGIN = 1;
  localparam int CASE_MEMORY = 2;
  localparam int CASE_FILL_ERROR = 3;
  localparam int CASE_AXI_ERROR = 4;
  localparam int CASE_WRITE = 5;
  localparam int CASE_READ = 6;
  localparam int CASE_MESSAGE = 7;
  localparam int CASE_DRAIN = 8;
  localparam int CASE_WAIT = 9;
  localparam int CASE_EXPECT = 10;
  localparam int CASE_FILL_LATENCY = 11;
  localparam int CASE_END = 12;

  typedef struct {
    int op;
    logic [63:0] a;
    logic [63:0] b;
    logic [255:0] line;
  } case_step_t;

  function automatic logic [11:0] queue_register(int queue, logic [11:0] offset);
    return offset + 12'(queue * 32);
  endfunction

  // xorshift64, so that every simulator draws the same sequence from a seed
  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] x;
    x = (state == 64'd0) ? 64'h9E37_79B9_7F4A_7C15 : state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // the descriptor tables in the bench's memory, and the expected outcome that walks them
  class gqr_tb_tables;
    localparam logic [47:0] QUEUE_AREA = 48'h0000_4000_0000;
    localparam logic [35:0] S2_TABLE_PAGE = 36'h0_0080_0000;
    localparam logic [35:0] CD_PHYSICAL_PAGE = 36'h0_0300_0000;

    logic [255:0] lines [logic [42:0]];
    bit error_lines [logic [42:0]];
    logic [47:0] st_base;
    logic [15:0] guest_vmid [GUESTS];
    logic [35:0] guest_s2base [GUESTS];
    int next_physical_page;
    int next_guest_page;
    logic [63:0] random_state;
    logic [31:0] serial;

    function new();
      st_base = '0;
      next_physical_page = 0;
      next_guest_page = 0;
      random_state = 64'd5;
      serial = '0;
      for (int g = 0; g < GUESTS; g++) begin
        guest_vmid[g] = 16'h0100 + 16'(g * 16'h0111);
        guest_s2base[g] = S2_TABLE_PAGE + 36'(g * 36'h100);
      end
    endfunction

    function logic [63:0] draw64();
      random_state = next_random(random_state);
      return random_state;
    endfunction

    // memory image
    function logic [255:0] read_line(logic [42:0] line);
      if (lines.exists(line))
        return lines[line];
      return '0;
    endfunction

    function void write_line(logic [42:0] line, logic [255:0] value);
      lines[line] = value;
    endfunction

    function logic [127:0] read_bytes(logic [47:0] address, int count);
      logic [255:0] line;
      logic [127:0] value;
      line = read_line(address[47:5]);
      value = 128'(line >> (8 * address[4:0]));
      if (count < 16)
        value = value & ((128'd1 << (8 * count)) - 1);
      return value;
    endfunction

    function void write_bytes(logic [47:0] address, int count, logic [127:0] value);
      logic [255:0] line;
      logic [255:0] mask;
      line = read_line(address[47:5]);
      mask = ((256'd1 << (8 * count)) - 1) << (8 * address[4:0]);
      line = (line & ~mask) | ((256'(value) << (8 * address[4:0])) & mask);
      lines[address[47:5]] = line;
    endfunction

    function void set_error(logic [47:0] address, bit value);
      if (value)
        error_lines[address[47:5]] = 1'b1;
      else if (error_lines.exists(address[47:5]))
        error_lines.delete(address[47:5]);
    endfunction

    function bit line_error(logic [47:0] address);
      return error_lines.exists(address[47:5]);
    endfunction

    function bit line_has_error(logic [42:0] line);
      return error_lines.exists(line);
    endfunction

    function void clear();
      lines.delete();
      error_lines.delete();
    endfunction

    // addresses as the specification derives them
    function logic [47:0] st_address(logic [15:0] sid);
      return st_base + {28'd0, sid, 4'd0};
    endfunction

    function logic [127:0] st_entry(logic [15:0] sid);
      return read_bytes(st_address(sid), 16);
    endfunction

    function logic [47:0] ipa_of(logic [127:0] st, logic [19:0] ssid);
      return {st[127:84], 4'd0} + {24'd0, ssid, 4'd0};
    endfunction

    function logic [47:0] s2_address(logic [127:0] st, logic [47:0] ipa);
      return {st[83:48], 12'd0} + {9'd0, ipa[47:12], 3'd0};
    endfunction

    // descriptors, with the bits that the block ignores drawn at random
    function void set_st(logic [15:0] sid, bit valid, logic [15:0] vmid, logic [35:0] s2base, logic [43:0] cdptr);
      logic [127:0] value;
      value = {draw64(), draw64()};
      value[0] = valid;
      value[31:16] = vmid;
      value[83:48] = s2base;
      value[127:84] = cdptr;
      write_bytes(st_address(sid), 16, value);
    endfunction

    function void set_s2(logic [47:0] address, bit valid, logic [35:0] ppn);
      logic [127:0] value;
      value = {64'd0, draw64()};
      value[0] = valid;
      value[47:12] = ppn;
      write_bytes(address, 8, value);
    endfunction

    function void set_cd(logic [47:0] address, bit valid, logic [5:0] queue);
      logic [127:0] value;
      value = {draw64(), draw64()};
      value[0] = valid;
      value[13:8] = queue;
      write_bytes(address, 16, value);
    endfunction

    function logic [35:0] new_physical_page();
      next_physical_page++;
      return CD_PHYSICAL_PAGE + 36'(next_physical_page);
    endfunction

    // guest pages are drawn over all 36 bits, in blocks of 64 pages, so that every stage-2 tag bit is used
    function logic [35:0] new_guest_page();
      next_guest_page++;
      return {30'(draw64()) ^ 30'(next_guest_page), 6'd0};
    endfunction

    function logic [47:0] queue_base(int q);
      return QUEUE_AREA + 48'(q) * 48'h10_0000;
    endfunction

    // a stream of guest g whose CD table starts on a fresh guest page, mapped by a valid stage-2 entry
    function void make_stream(logic [15:0] sid, int g);
      logic [35:0] page;
      logic [127:0] st;
      page = new_guest_page();
      set_st(sid, 1'b1, guest_vmid[g], guest_s2base[g], {page, 8'd0});
      st = st_entry(sid);
      set_s2(s2_address(st, {page, 12'd0}), 1'b1, new_physical_page());
    endfunction

    // the CD address of (sid, ssid); a missing stage-2 entry is made on the way
    function logic [47:0] cd_address(logic [15:0] sid, logic [19:0] ssid);
      logic [127:0] st;
      logic [47:0] ipa;
      logic [47:0] s2_at;
      logic [127:0] s2;
      st = st_entry(sid);
      ipa = ipa_of(st, ssid);
      s2_at = s2_address(st, ipa);
      s2 = read_bytes(s2_at, 8);
      if (!s2[0]) begin
        set_s2(s2_at, 1'b1, new_physical_page());
        s2 = read_bytes(s2_at, 8);
      end
      return {s2[47:12], ipa[11:0]};
    endfunction

    function void make_cd(logic [15:0] sid, logic [19:0] ssid, logic [5:0] queue);
      set_cd(cd_address(sid, ssid), 1'b1, queue);
    endfunction

    // a CD that the block may hold must not change under it, so a drawn key keeps the CD it has
    function bit cd_valid(logic [15:0] sid, logic [19:0] ssid);
      logic [127:0] cd;
      cd = read_bytes(cd_address(sid, ssid), 16);
      return cd[0];
    endfunction

    function logic [5:0] cd_queue(logic [15:0] sid, logic [19:0] ssid);
      logic [127:0] cd;
      cd = read_bytes(cd_address(sid, ssid), 16);
      return cd[13:8];
    endfunction

    function int guest_of_sid(logic [15:0] sid);
      logic [127:0] st;
      st = st_entry(sid);
      for (int g = 0; g < GUESTS; g++)
        if (guest_vmid[g] == st[31:16])
          return g;
      return 0;
    endfunction

    // expected outcome of one message, from the tables as they stand at acceptance
    function void predict(logic [127:0] data, output int cause, output logic [5:0] queue, output logic [15:0] vmid);
      logic [47:0] address;
      logic [127:0] st;
      logic [127:0] s2;
      logic [127:0] cd;
      logic [47:0] ipa;
      cause = CAUSE_NONE;
      cd = '0;
      st = '0;
      s2 = '0;
      address = st_address(data[15:0]);
      if (line_error(address)) begin
        cause = CAUSE_FILL_ERROR;
      end else begin
        st = read_bytes(address, 16);
        if (!st[0])
          cause = CAUSE_ST_INVALID;
      end
      if (cause == CAUSE_NONE) begin
        ipa = ipa_of(st, data[35:16]);
        address = s2_address(st, ipa);
        if (line_error(address)) begin
          cause = CAUSE_FILL_ERROR;
        end else begin
          s2 = read_bytes(address, 8);
          if (!s2[0])
            cause = CAUSE_S2_INVALID;
        end
        if (cause == CAUSE_NONE) begin
          address = {s2[47:12], ipa[11:0]};
          if (line_error(address)) begin
            cause = CAUSE_FILL_ERROR;
          end else begin
            cd = read_bytes(address, 16);
            if (!cd[0])
              cause = CAUSE_CD_INVALID;
          end
        end
      end
      queue = cd[13:8];
      vmid = st[31:16];
    endfunction

    // a message with a serial number in its payload, so that every message of a run is unique
    function logic [127:0] make_message(logic [15:0] sid, logic [19:0] ssid);
      logic [127:0] message;
      serial++;
      message[15:0] = sid;
      message[35:16] = ssid;
      message[63:36] = 28'(draw64());
      message[95:64] = 32'(draw64());
      message[127:96] = serial;
      return message;
    endfunction
  endclass

  gqr_tb_tables tables = new;

endpackage
