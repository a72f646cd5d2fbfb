module gqr_top #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,
  input  logic         prq_valid,
  output logic         prq_ready,
  input  logic [127:0] prq_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [47:5]  fill_req_addr,
  output logic [4:0]   fill_req_id,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [4:0]   fill_rsp_id,
  input  logic [255:0] fill_rsp_data,
  input  logic         fill_rsp_err,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_err,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         scan_clk0,
  input  logic         scan_clk1,
  input  logic         scan_clk2,
  input  logic         scan_clk3,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int WALKER_BITS = 5;

  // group clocks
  logic clock_group0;
  logic clock_group1;
  logic clock_group2;
  logic clock_group3;

  gqr_clock_mux u_clock_mux0 (
    .clk_functional (clk),
    .clk_scan       (scan_clk0),
    .select_scan    (scan_en),
    .clk_out        (clock_group0)
  );

  gqr_clock_mux u_clock_mux1 (
    .clk_functional (clk),
    .clk_scan       (scan_clk1),
    .select_scan    (scan_en),
    .clk_out        (clock_group1)
  );

  gqr_clock_mux u_clock_mux2 (
    .clk_functional (clk),
    .clk_scan       (scan_clk2),
    .select_scan    (scan_en),
    .clk_out        (clock_group2)
  );

  gqr_clock_mux u_clock_mux3 (
    .clk_functional (clk),
    .clk_scan       (scan_clk3),
    .select_scan    (scan_en),
    .clk_out        (clock_group3)
  );

  // resets
  logic core_reset_n;
  logic reg_reset_n;

  gqr_reset_sync u_core_reset (
    .clk        (clock_group3),
    .rst_port_n (rst_n),
    .test_mode  (test_mode),
    .reset_n    (core_reset_n)
  );

  gqr_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_port_n (reg_rst_n),
    .test_mode  (test_mode),
    .reset_n    (reg_reset_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  // pipeline control
  logic stall;
  logic replay_go;
  logic enable;
  logic secure;
  logic mbist_active;
  logic init_done;
  logic front_init_done;
  logic front_idle;
  logic back_idle;
  logic ingress_idle;
  logic [47:4] st_base;
  logic        core_initialized;

  // invalidation
  logic        inv_start;
  logic [1:0]  inv_kind;
  logic [15:0] inv_sid;
  logic [19:0] inv_ssid;
  logic [15:0] inv_vmid;
  logic        inv_done;
  logic        s2_clear_all;
  logic        s2_clear_vmid_valid;
  logic [15:0] s2_clear_vmid;

  // staging slots
  logic [7:0]   slot_free_count;
  logic [6:0]   alloc_slot;
  logic         alloc_valid;
  logic         alloc_take;
  logic         stg_write_valid;
  logic [6:0]   stg_write_slot;
  logic [127:0] stg_write_data;
  logic [1:0]   msg_accepted;

  // queue-register accesses
  logic        qreg_valid;
  logic        qreg_write;
  logic [5:0]  qreg_queue;
  logic [4:2]  qreg_offset;
  logic [31:0] qreg_wdata;
  logic        qreg_take;
  logic        qreg_done;
  logic [31:0] qreg_rdata;

  // stage-1 requests of the miss tracker
  logic                   fill_op_valid;
  logic                   fill_op_write;
  logic                   fill_op_use_st;
  logic                   fill_op_use_cd;
  logic [15:0]            fill_op_sid;
  logic [19:0]            fill_op_ssid;
  logic [WALKER_BITS-1:0] fill_op_walker;
  logic                   fill_op_take;
  logic                   probe_valid;
  logic [15:0]            probe_sid;
  logic [19:0]            probe_ssid;
  logic [WALKER_BITS-1:0] probe_walker;
  logic                   probe_take;
  logic [95:0]            install_st_data;
  logic [57:0]            install_cd_data;

  // op pipe
  logic                   s2_valid;
  logic                   s2_fill_write;
  logic                   s2_sweep_clear;
  logic                   s2_sweep_write;
  logic                   s2_use_st;
  logic                   s2_use_cd;
  logic [5:0]             s2_st_index;
  logic [6:0]             s2_cd_index;
  logic                   s4_valid;
  logic                   s4_lookup;
  logic                   s4_fill_probe;
  logic                   s4_fill_write;
  logic                   s4_sweep_read;
  logic                   s4_use_st;
  logic                   s4_use_cd;
  logic                   s4_exact;
  logic [15:0]            s4_sid;
  logic [12:0]            s4_ssid_tag;
  logic [5:0]             s4_st_index;
  logic [6:0]             s4_cd_index;
  logic [15:0]            s5_sid;
  logic [19:0]            s5_ssid;
  logic                   s6_valid;
  logic                   s6_msg;
  logic                   s6_probe;
  logic                   s6_qreg;
  logic                   s6_fill_write;
  logic                   s6_use_cd;
  logic [15:0]            s6_sid;
  logic [19:0]            s6_ssid;
  logic [6:0]             s6_slot;
  logic [WALKER_BITS-1:0] s6_walker;

  // lookup results at stage 6
  logic        st_hit;
  logic [15:0] st_vmid;
  logic [35:0] st_s2base;
  logic [43:0] st_cdptr;
  logic        cd_hit;
  logic [5:0]  cd_queue;

  // key store reads
  logic [6:0]  key_slot_a;
  logic [15:0] key_sid_a;
  logic [19:0] key_ssid_a;
  logic [6:0]  key_slot_b;
  logic [15:0] key_sid_b;
  logic [19:0] key_ssid_b;

  // stage 7
  logic        p7_valid;
  logic [1:0]  p7_kind;
  logic [6:0]  p7_slot;
  logic [5:0]  p7_queue;
  logic [15:0] p7_vmid;
  logic [15:0] p7_sid;
  logic [19:0] p7_ssid;
  logic        p7_write;
  logic [4:2]  p7_offset;
  logic [31:0] p7_wdata;

  // front drops and events
  logic        drop_valid;
  logic [6:0]  drop_slot;
  logic [2:0]  drop_cause;
  logic [15:0] drop_sid;
  logic [19:0] drop_ssid;
  logic        fetch_issued;
  logic        fill_stray;
  logic [4:0]  fill_stray_id;

  // stage-2 cache
  logic                   s2_op_valid;
  logic                   s2_op_fill;
  logic [WALKER_BITS-1:0] s2_op_walker;
  logic [15:0]            s2_op_vmid;
  logic [35:0]            s2_op_page;
  logic [35:0]            s2_op_ppn;
  logic                   s2_result_valid;
  logic [WALKER_BITS-1:0] s2_result_walker;
  logic                   s2_result_hit;
  logic [35:0]            s2_result_ppn;
  logic [15:0]            s2_result_vmid;
  logic [35:0]            s2_result_page;

  // queue writer and write master
  logic         axi_idle;
  logic         write_valid;
  logic [5:0]   write_queue;
  logic [47:4]  write_addr;
  logic [127:0] write_data;
  logic [6:0]   write_queue_pending;
  logic         response_valid;
  logic         response_error;
  logic [5:0]   response_queue;
  logic         queue_drop;
  logic         queue_error;
  logic [2:0]   queue_error_cause;
  logic [5:0]   queue_error_queue;
  logic [15:0]  queue_error_sid;
  logic [19:0]  queue_error_ssid;

  // register port
  logic        core_ready;
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_err;

  // memory test
  logic         mbist_start;
  logic         mbist_busy;
  logic [11:0]  mbist_fail;
  logic         bist_en;
  logic [11:0]  bist_select;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [127:0] bist_wdata;

  // memory ports
  logic         st_hold;
  logic         st_tag0_ce;
  logic         st_tag0_we;
  logic [5:0]   st_tag0_addr;
  logic [27:0]  st_tag0_wdata;
  logic [27:0]  st_tag0_rdata;
  logic         st_tag1_ce;
  logic         st_tag1_we;
  logic [5:0]   st_tag1_addr;
  logic [27:0]  st_tag1_wdata;
  logic [27:0]  st_tag1_rdata;
  logic         st_data_ce;
  logic         st_data_we;
  logic [7:0]   st_data_addr;
  logic [127:0] st_data_wdata;
  logic [127:0] st_data_rdata;
  logic         cd_hold;
  logic         cd_tag0_ce;
  logic         cd_tag0_we;
  logic [6:0]   cd_tag0_addr;
  logic [63:0]  cd_tag0_wdata;
  logic [63:0]  cd_tag0_rdata;
  logic         cd_tag1_ce;
  logic         cd_tag1_we;
  logic [6:0]   cd_tag1_addr;
  logic [63:0]  cd_tag1_wdata;
  logic [63:0]  cd_tag1_rdata;
  logic         cd_data0_ce;
  logic         cd_data0_we;
  logic [7:0]   cd_data0_addr;
  logic [127:0] cd_data0_wdata;
  logic [127:0] cd_data0_rdata;
  logic         cd_data1_ce;
  logic         cd_data1_we;
  logic [7:0]   cd_data1_addr;
  logic [127:0] cd_data1_wdata;
  logic [127:0] cd_data1_rdata;
  logic         s2_hold;
  logic         s2_data_ce;
  logic         s2_data_we;
  logic [4:0]   s2_data_addr;
  logic [45:0]  s2_data_wdata;
  logic [45:0]  s2_data_rdata;
  logic         qs0_ren;
  logic [5:0]   qs0_raddr;
  logic         qs0_hold;
  logic [63:0]  qs0_rdata;
  logic         qs0_wen;
  logic [5:0]   qs0_waddr;
  logic [63:0]  qs0_wdata;
  logic         qs1_ren;
  logic [5:0]   qs1_raddr;
  logic         qs1_hold;
  logic [63:0]  qs1_rdata;
  logic         qs1_wen;
  logic [5:0]   qs1_waddr;
  logic [63:0]  qs1_wdata;
  logic         stg0_ren;
  logic [6:0]   stg0_raddr;
  logic         stg0_hold;
  logic [63:0]  stg0_rdata;
  logic         stg0_wen;
  logic [6:0]   stg0_waddr;
  logic [63:0]  stg0_wdata;
  logic         stg1_ren;
  logic [6:0]   stg1_raddr;
  logic         stg1_hold;
  logic [63:0]  stg1_rdata;
  logic         stg1_wen;
  logic [6:0]   stg1_waddr;
  logic [63:0]  stg1_wdata;

  // axi_bready waits for both initializations
  assign core_initialized = init_done && front_init_done;

  // group 0: ingress and the descriptor caches
  gqr_ingress #(
    .WALKER_BITS (WALKER_BITS)
  ) u_ingress (
    .clk                 (clock_group0),
    .clk_keys_high       (clock_group1),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_data            (cmd_data),
    .prq_valid           (prq_valid),
    .prq_ready           (prq_ready),
    .prq_data            (prq_data),
    .enable              (enable),
    .stall               (stall),
    .replay_go           (replay_go),
    .mbist_active        (mbist_active),
    .init_done           (init_done),
    .front_idle          (front_idle),
    .back_idle           (back_idle),
    .inv_start           (inv_start),
    .inv_kind            (inv_kind),
    .inv_sid             (inv_sid),
    .inv_ssid            (inv_ssid),
    .inv_vmid            (inv_vmid),
    .inv_done            (inv_done),
    .front_init_done     (front_init_done),
    .s2_clear_all        (s2_clear_all),
    .s2_clear_vmid_valid (s2_clear_vmid_valid),
    .s2_clear_vmid       (s2_clear_vmid),
    .slot_free_count     (slot_free_count),
    .alloc_slot          (alloc_slot),
    .alloc_valid         (alloc_valid),
    .alloc_take          (alloc_take),
    .stg_write_valid     (stg_write_valid),
    .stg_write_slot      (stg_write_slot),
    .stg_write_data      (stg_write_data),
    .msg_accepted        (msg_accepted),
    .qreg_valid          (qreg_valid),
    .qreg_write          (qreg_write),
    .qreg_queue          (qreg_queue),
    .qreg_offset         (qreg_offset),
    .qreg_wdata          (qreg_wdata),
    .qreg_take           (qreg_take),
    .fill_op_valid       (fill_op_valid),
    .fill_op_write       (fill_op_write),
    .fill_op_use_st      (fill_op_use_st),
    .fill_op_use_cd      (fill_op_use_cd),
    .fill_op_sid         (fill_op_sid),
    .fill_op_ssid        (fill_op_ssid),
    .fill_op_walker      (fill_op_walker),
    .fill_op_take        (fill_op_take),
    .probe_valid         (probe_valid),
    .probe_sid           (probe_sid),
    .probe_ssid          (probe_ssid),
    .probe_walker        (probe_walker),
    .probe_take          (probe_take),
    .s2_valid            (s2_valid),
    .s2_fill_write       (s2_fill_write),
    .s2_sweep_clear      (s2_sweep_clear),
    .s2_sweep_write      (s2_sweep_write),
    .s2_use_st           (s2_use_st),
    .s2_use_cd           (s2_use_cd),
    .s2_st_index         (s2_st_index),
    .s2_cd_index         (s2_cd_index),
    .s4_valid            (s4_valid),
    .s4_lookup           (s4_lookup),
    .s4_fill_probe       (s4_fill_probe),
    .s4_fill_write       (s4_fill_write),
    .s4_sweep_read       (s4_sweep_read),
    .s4_use_st           (s4_use_st),
    .s4_use_cd           (s4_use_cd),
    .s4_exact            (s4_exact),
    .s4_sid              (s4_sid),
    .s4_ssid_tag         (s4_ssid_tag),
    .s4_st_index         (s4_st_index),
    .s4_cd_index         (s4_cd_index),
    .s5_sid              (s5_sid),
    .s5_ssid             (s5_ssid),
    .s6_valid            (s6_valid),
    .s6_msg              (s6_msg),
    .s6_probe            (s6_probe),
    .s6_qreg             (s6_qreg),
    .s6_fill_write       (s6_fill_write),
    .s6_use_cd           (s6_use_cd),
    .s6_sid              (s6_sid),
    .s6_ssid             (s6_ssid),
    .s6_slot             (s6_slot),
    .s6_walker           (s6_walker),
    .key_slot_a          (key_slot_a),
    .key_sid_a           (key_sid_a),
    .key_ssid_a          (key_ssid_a),
    .key_slot_b          (key_slot_b),
    .key_sid_b           (key_sid_b),
    .key_ssid_b          (key_ssid_b),
    .ingress_idle        (ingress_idle)
  );

  gqr_st_cache u_st_cache (
    .clk           (clock_group0),
    .reset_n       (core_reset_n),
    .stall         (stall),
    .replay_go     (replay_go),
    .mbist_active  (mbist_active),
    .s2_valid      (s2_valid),
    .s2_fill_write (s2_fill_write),
    .s2_sweep_clear (s2_sweep_clear),
    .s2_sweep_write (s2_sweep_write),
    .s2_use_st     (s2_use_st),
    .s2_st_index   (s2_st_index),
    .s4_valid      (s4_valid),
    .s4_lookup     (s4_lookup),
    .s4_fill_probe (s4_fill_probe),
    .s4_fill_write (s4_fill_write),
    .s4_sweep_read (s4_sweep_read),
    .s4_use_st     (s4_use_st),
    .s4_sid_tag    (s4_sid[15:6]),
    .s4_st_index   (s4_st_index),
    .install_data  (install_st_data),
    .st_hit        (st_hit),
    .st_vmid       (st_vmid),
    .st_s2base     (st_s2base),
    .st_cdptr      (st_cdptr),
    .hold          (st_hold),
    .tag0_ce       (st_tag0_ce),
    .tag0_we       (st_tag0_we),
    .tag0_addr     (st_tag0_addr),
    .tag0_wdata    (st_tag0_wdata),
    .tag0_rdata    (st_tag0_rdata),
    .tag1_ce       (st_tag1_ce),
    .tag1_we       (st_tag1_we),
    .tag1_addr     (st_tag1_addr),
    .tag1_wdata    (st_tag1_wdata),
    .tag1_rdata    (st_tag1_rdata),
    .data_ce       (st_data_ce),
    .data_we       (st_data_we),
    .data_addr     (st_data_addr),
    .data_wdata    (st_data_wdata),
    .data_rdata    (st_data_rdata)
  );

  gqr_cd_cache u_cd_cache (
    .clk            (clock_group0),
    .reset_n        (core_reset_n),
    .stall          (stall),
    .replay_go      (replay_go),
    .mbist_active   (mbist_active),
    .s2_valid       (s2_valid),
    .s2_fill_write  (s2_fill_write),
    .s2_sweep_clear (s2_sweep_clear),
    .s2_sweep_write (s2_sweep_write),
    .s2_use_cd      (s2_use_cd),
    .s2_cd_index    (s2_cd_index),
    .s4_valid       (s4_valid),
    .s4_lookup      (s4_lookup),
    .s4_fill_probe  (s4_fill_probe),
    .s4_fill_write  (s4_fill_write),
    .s4_sweep_read  (s4_sweep_read),
    .s4_use_cd      (s4_use_cd),
    .s4_exact       (s4_exact),
    .s4_sid         (s4_sid),
    .s4_ssid_tag    (s4_ssid_tag),
    .s4_cd_index    (s4_cd_index),
    .install_data   (install_cd_data),
    .cd_hit         (cd_hit),
    .cd_queue       (cd_queue),
    .hold           (cd_hold),
    .tag0_ce        (cd_tag0_ce),
    .tag0_we        (cd_tag0_we),
    .tag0_addr      (cd_tag0_addr),
    .tag0_wdata     (cd_tag0_wdata),
    .tag0_rdata     (cd_tag0_rdata),
    .tag1_ce        (cd_tag1_ce),
    .tag1_we        (cd_tag1_we),
    .tag1_addr      (cd_tag1_addr),
    .tag1_wdata     (cd_tag1_wdata),
    .tag1_rdata     (cd_tag1_rdata),
    .data0_ce       (cd_data0_ce),
    .data0_we       (cd_data0_we),
    .data0_addr     (cd_data0_addr),
    .data0_wdata    (cd_data0_wdata),
    .data0_rdata    (cd_data0_rdata),
    .data1_ce       (cd_data1_ce),
    .data1_we       (cd_data1_we),
    .data1_addr     (cd_data1_addr),
    .data1_wdata    (cd_data1_wdata),
    .data1_rdata    (cd_data1_rdata)
  );

  gqr_sram_64x28 u_st_tag0 (
    .clk         (clock_group0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (st_tag0_ce),
    .we          (st_tag0_we),
    .addr        (st_tag0_addr),
    .wdata       (st_tag0_wdata),
    .hold        (st_hold),
    .rdata       (st_tag0_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[0]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_sram_64x28 u_st_tag1 (
    .clk         (clock_group0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (st_tag1_ce),
    .we          (st_tag1_we),
    .addr        (st_tag1_addr),
    .wdata       (st_tag1_wdata),
    .hold        (st_hold),
    .rdata       (st_tag1_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[1]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_sram_256x128 u_st_data (
    .clk         (clock_group0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (st_data_ce),
    .we          (st_data_we),
    .addr        (st_data_addr),
    .wdata       (st_data_wdata),
    .hold        (st_hold),
    .rdata       (st_data_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[2]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_sram_128x64 u_cd_tag0 (
    .clk         (clock_group0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (cd_tag0_ce),
    .we          (cd_tag0_we),
    .addr        (cd_tag0_addr),
    .wdata       (cd_tag0_wdata),
    .hold        (cd_hold),
    .rdata       (cd_tag0_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[3]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_sram_128x64 u_cd_tag1 (
    .clk         (clock_group0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (cd_tag1_ce),
    .we          (cd_tag1_we),
    .addr        (cd_tag1_addr),
    .wdata       (cd_tag1_wdata),
    .hold        (cd_hold),
    .rdata       (cd_tag1_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[4]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_sram_256x128 u_cd_data0 (
    .clk         (clock_group0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (cd_data0_ce),
    .we          (cd_data0_we),
    .addr        (cd_data0_addr),
    .wdata       (cd_data0_wdata),
    .hold        (cd_hold),
    .rdata       (cd_data0_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[5]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_sram_256x128 u_cd_data1 (
    .clk         (clock_group0),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (cd_data1_ce),
    .we          (cd_data1_we),
    .addr        (cd_data1_addr),
    .wdata       (cd_data1_wdata),
    .hold        (cd_hold),
    .rdata       (cd_data1_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[6]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // group 1: stage-2 cache, memory test and write master
  gqr_s2_cache #(
    .WALKER_BITS (WALKER_BITS)
  ) u_s2_cache (
    .clk              (clock_group1),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .mbist_active     (mbist_active),
    .op_valid         (s2_op_valid),
    .op_fill          (s2_op_fill),
    .op_walker        (s2_op_walker),
    .op_vmid          (s2_op_vmid),
    .op_page          (s2_op_page),
    .op_ppn           (s2_op_ppn),
    .result_valid     (s2_result_valid),
    .result_walker    (s2_result_walker),
    .result_hit       (s2_result_hit),
    .result_ppn       (s2_result_ppn),
    .result_vmid      (s2_result_vmid),
    .result_page      (s2_result_page),
    .clear_all        (s2_clear_all),
    .clear_vmid_valid (s2_clear_vmid_valid),
    .clear_vmid       (s2_clear_vmid),
    .hold             (s2_hold),
    .data_ce          (s2_data_ce),
    .data_we          (s2_data_we),
    .data_addr        (s2_data_addr),
    .data_wdata       (s2_data_wdata),
    .data_rdata       (s2_data_rdata)
  );

  gqr_sram_32x46 u_s2_data (
    .clk         (clock_group1),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ce          (s2_data_ce),
    .we          (s2_data_we),
    .addr        (s2_data_addr),
    .wdata       (s2_data_wdata),
    .hold        (s2_hold),
    .rdata       (s2_data_rdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[7]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_mbist u_mbist (
    .clk            (clock_group1),
    .reset_n        (core_reset_n),
    .start          (mbist_start),
    .busy           (mbist_busy),
    .done           (),
    .fail           (mbist_fail),
    .bist_en        (bist_en),
    .bist_select    (bist_select),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .rdata_st_tag0  (st_tag0_rdata),
    .rdata_st_tag1  (st_tag1_rdata),
    .rdata_st_data  (st_data_rdata),
    .rdata_cd_tag0  (cd_tag0_rdata),
    .rdata_cd_tag1  (cd_tag1_rdata),
    .rdata_cd_data0 (cd_data0_rdata),
    .rdata_cd_data1 (cd_data1_rdata),
    .rdata_s2_data  (s2_data_rdata),
    .rdata_qs0      (qs0_rdata),
    .rdata_qs1      (qs1_rdata),
    .rdata_stg0     (stg0_rdata),
    .rdata_stg1     (stg1_rdata)
  );

  gqr_axi_writer u_axi_writer (
    .clk                 (clock_group1),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .initialized         (core_initialized),
    .secure              (secure),
    .stall               (stall),
    .axi_idle            (axi_idle),
    .write_valid         (write_valid),
    .write_queue         (write_queue),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .write_queue_pending (write_queue_pending),
    .response_valid      (response_valid),
    .response_error      (response_error),
    .response_queue      (response_queue),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awid            (axi_awid),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_awlock          (axi_awlock),
    .axi_awcache         (axi_awcache),
    .axi_awprot          (axi_awprot),
    .axi_awqos           (axi_awqos),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bid             (axi_bid),
    .axi_bresp           (axi_bresp)
  );

  // group 2: miss tracker
  gqr_miss_tracker #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_tracker (
    .clk              (clock_group2),
    .clk_records_high (clock_group3),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .initialized      (core_initialized),
    .s5_sid           (s5_sid),
    .s5_ssid          (s5_ssid),
    .s6_valid         (s6_valid),
    .s6_msg           (s6_msg),
    .s6_probe         (s6_probe),
    .s6_qreg          (s6_qreg),
    .s6_fill_write    (s6_fill_write),
    .s6_use_cd        (s6_use_cd),
    .s6_sid           (s6_sid),
    .s6_ssid          (s6_ssid),
    .s6_slot          (s6_slot),
    .s6_walker        (s6_walker),
    .st_hit           (st_hit),
    .st_vmid          (st_vmid),
    .st_s2base        (st_s2base),
    .st_cdptr         (st_cdptr),
    .cd_hit           (cd_hit),
    .cd_queue         (cd_queue),
    .replay_go        (replay_go),
    .p7_valid         (p7_valid),
    .p7_kind          (p7_kind),
    .p7_slot          (p7_slot),
    .p7_queue         (p7_queue),
    .p7_vmid          (p7_vmid),
    .p7_sid           (p7_sid),
    .p7_ssid          (p7_ssid),
    .p7_write         (p7_write),
    .p7_offset        (p7_offset),
    .p7_wdata         (p7_wdata),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .drop_cause       (drop_cause),
    .drop_sid         (drop_sid),
    .drop_ssid        (drop_ssid),
    .key_slot_a       (key_slot_a),
    .key_sid_a        (key_sid_a),
    .key_ssid_a       (key_ssid_a),
    .key_slot_b       (key_slot_b),
    .key_sid_b        (key_sid_b),
    .key_ssid_b       (key_ssid_b),
    .fill_op_valid    (fill_op_valid),
    .fill_op_write    (fill_op_write),
    .fill_op_use_st   (fill_op_use_st),
    .fill_op_use_cd   (fill_op_use_cd),
    .fill_op_sid      (fill_op_sid),
    .fill_op_ssid     (fill_op_ssid),
    .fill_op_walker   (fill_op_walker),
    .fill_op_take     (fill_op_take),
    .probe_valid      (probe_valid),
    .probe_sid        (probe_sid),
    .probe_ssid       (probe_ssid),
    .probe_walker     (probe_walker),
    .probe_take       (probe_take),
    .install_st_data  (install_st_data),
    .install_cd_data  (install_cd_data),
    .s2_op_valid      (s2_op_valid),
    .s2_op_fill       (s2_op_fill),
    .s2_op_walker     (s2_op_walker),
    .s2_op_vmid       (s2_op_vmid),
    .s2_op_page       (s2_op_page),
    .s2_op_ppn        (s2_op_ppn),
    .s2_result_valid  (s2_result_valid),
    .s2_result_walker (s2_result_walker),
    .s2_result_hit    (s2_result_hit),
    .s2_result_ppn    (s2_result_ppn),
    .s2_result_vmid   (s2_result_vmid),
    .s2_result_page   (s2_result_page),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_addr    (fill_req_addr),
    .fill_req_id      (fill_req_id),
    .fill_rsp_valid   (fill_rsp_valid),
    .fill_rsp_ready   (fill_rsp_ready),
    .fill_rsp_id      (fill_rsp_id),
    .fill_rsp_data    (fill_rsp_data),
    .fill_rsp_err     (fill_rsp_err),
    .st_base          (st_base),
    .fetch_issued     (fetch_issued),
    .fill_stray       (fill_stray),
    .fill_stray_id    (fill_stray_id),
    .ingress_idle     (ingress_idle),
    .front_idle       (front_idle)
  );

  // group 3: queue writer, register file and the queue and staging memories
  gqr_queue_writer u_queue_writer (
    .clk                 (clock_group3),
    .reset_n             (core_reset_n),
    .stall               (stall),
    .slot_free_count     (slot_free_count),
    .alloc_slot          (alloc_slot),
    .alloc_valid         (alloc_valid),
    .alloc_take          (alloc_take),
    .stg_write_valid     (stg_write_valid),
    .stg_write_slot      (stg_write_slot),
    .stg_write_data      (stg_write_data),
    .drop_valid          (drop_valid),
    .drop_slot           (drop_slot),
    .p7_valid            (p7_valid),
    .p7_kind             (p7_kind),
    .p7_slot             (p7_slot),
    .p7_queue            (p7_queue),
    .p7_vmid             (p7_vmid),
    .p7_sid              (p7_sid),
    .p7_ssid             (p7_ssid),
    .p7_write            (p7_write),
    .p7_offset           (p7_offset),
    .p7_wdata            (p7_wdata),
    .mbist_active        (mbist_active),
    .axi_idle            (axi_idle),
    .init_done           (init_done),
    .back_idle           (back_idle),
    .qs0_ren             (qs0_ren),
    .qs0_raddr           (qs0_raddr),
    .qs0_hold            (qs0_hold),
    .qs0_rdata           (qs0_rdata),
    .qs0_wen             (qs0_wen),
    .qs0_waddr           (qs0_waddr),
    .qs0_wdata           (qs0_wdata),
    .qs1_ren             (qs1_ren),
    .qs1_raddr           (qs1_raddr),
    .qs1_hold            (qs1_hold),
    .qs1_rdata           (qs1_rdata),
    .qs1_wen             (qs1_wen),
    .qs1_waddr           (qs1_waddr),
    .qs1_wdata           (qs1_wdata),
    .stg0_ren            (stg0_ren),
    .stg0_raddr          (stg0_raddr),
    .stg0_hold           (stg0_hold),
    .stg0_rdata          (stg0_rdata),
    .stg0_wen            (stg0_wen),
    .stg0_waddr          (stg0_waddr),
    .stg0_wdata          (stg0_wdata),
    .stg1_ren            (stg1_ren),
    .stg1_raddr          (stg1_raddr),
    .stg1_hold           (stg1_hold),
    .stg1_rdata          (stg1_rdata),
    .stg1_wen            (stg1_wen),
    .stg1_waddr          (stg1_waddr),
    .stg1_wdata          (stg1_wdata),
    .write_valid         (write_valid),
    .write_queue         (write_queue),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .write_queue_pending (write_queue_pending),
    .qreg_done           (qreg_done),
    .qreg_rdata          (qreg_rdata),
    .queue_drop          (queue_drop),
    .queue_error         (queue_error),
    .queue_error_cause   (queue_error_cause),
    .queue_error_queue   (queue_error_queue),
    .queue_error_sid     (queue_error_sid),
    .queue_error_ssid    (queue_error_ssid)
  );

  gqr_regfile_64x64 u_qs0 (
    .clk         (clock_group3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ren         (qs0_ren),
    .raddr       (qs0_raddr),
    .hold        (qs0_hold),
    .rdata       (qs0_rdata),
    .wen         (qs0_wen),
    .waddr       (qs0_waddr),
    .wdata       (qs0_wdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[8]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_regfile_64x64 u_qs1 (
    .clk         (clock_group3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ren         (qs1_ren),
    .raddr       (qs1_raddr),
    .hold        (qs1_hold),
    .rdata       (qs1_rdata),
    .wen         (qs1_wen),
    .waddr       (qs1_waddr),
    .wdata       (qs1_wdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[9]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_regfile_128x64 u_stg0 (
    .clk         (clock_group3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ren         (stg0_ren),
    .raddr       (stg0_raddr),
    .hold        (stg0_hold),
    .rdata       (stg0_rdata),
    .wen         (stg0_wen),
    .waddr       (stg0_waddr),
    .wdata       (stg0_wdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[10]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_regfile_128x64 u_stg1 (
    .clk         (clock_group3),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .ren         (stg1_ren),
    .raddr       (stg1_raddr),
    .hold        (stg1_hold),
    .rdata       (stg1_rdata),
    .wen         (stg1_wen),
    .waddr       (stg1_waddr),
    .wdata       (stg1_wdata),
    .bist_en     (bist_en),
    .bist_select (bist_select[11]),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  gqr_reg_core #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_reg_core (
    .clk               (clock_group3),
    .reset_n           (core_reset_n),
    .core_ready        (core_ready),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_err        (access_err),
    .enable            (enable),
    .secure            (secure),
    .st_base           (st_base),
    .inv_start         (inv_start),
    .inv_kind          (inv_kind),
    .inv_sid           (inv_sid),
    .inv_ssid          (inv_ssid),
    .inv_vmid          (inv_vmid),
    .inv_done          (inv_done),
    .qreg_valid        (qreg_valid),
    .qreg_write        (qreg_write),
    .qreg_queue        (qreg_queue),
    .qreg_offset       (qreg_offset),
    .qreg_wdata        (qreg_wdata),
    .qreg_take         (qreg_take),
    .qreg_done         (qreg_done),
    .qreg_rdata        (qreg_rdata),
    .init_done         (init_done),
    .front_init_done   (front_init_done),
    .front_idle        (front_idle),
    .back_idle         (back_idle),
    .mbist_active      (mbist_active),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_fail        (mbist_fail),
    .msg_accepted      (msg_accepted),
    .fetch_issued      (fetch_issued),
    .drop_valid        (drop_valid),
    .drop_cause        (drop_cause),
    .drop_sid          (drop_sid),
    .drop_ssid         (drop_ssid),
    .queue_drop        (queue_drop),
    .queue_error       (queue_error),
    .queue_error_cause (queue_error_cause),
    .queue_error_queue (queue_error_queue),
    .queue_error_sid   (queue_error_sid),
    .queue_error_ssid  (queue_error_ssid),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_queue    (response_queue),
    .fill_stray        (fill_stray),
    .fill_stray_id     (fill_stray_id)
  );

  // register port; the reg_clk half runs on reg_clk in every mode
  gqr_reg_port u_reg_port (
    .reg_clk      (reg_clk),
    .reg_reset_n  (reg_reset_n),
    .clk          (clock_group3),
    .core_reset_n (core_reset_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err),
    .core_ready   (core_ready),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_err   (access_err)
  );

endmodule
