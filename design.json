{
  "top": "gqr_top",
  "files": [
    "rtl/gqr_axi_writer.sv",
    "rtl/gqr_cache_sweep.sv",
    "rtl/gqr_cd_cache.sv",
    "rtl/gqr_clock_gate.sv",
    "rtl/gqr_clock_mux.sv",
    "rtl/gqr_fetch_slots.sv",
    "rtl/gqr_ingress.sv",
    "rtl/gqr_mbist.sv",
    "rtl/gqr_miss_tracker.sv",
    "rtl/gqr_pending_writes.sv",
    "rtl/gqr_pick.sv",
    "rtl/gqr_queue_writer.sv",
    "rtl/gqr_reg_core.sv",
    "rtl/gqr_reg_port.sv",
    "rtl/gqr_regfile_128x64.sv",
    "rtl/gqr_regfile_64x64.sv",
    "rtl/gqr_reset_sync.sv",
    "rtl/gqr_s2_cache.sv",
    "rtl/gqr_slot_pool.sv",
    "rtl/gqr_sram_128x64.sv",
    "rtl/gqr_sram_256x128.sv",
    "rtl/gqr_sram_32x46.sv",
    "rtl/gqr_sram_64x28.sv",
    "rtl/gqr_st_cache.sv",
    "rtl/gqr_sync.sv",
    "rtl/gqr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gqr_tb",
    "files": [
      "rtl/macros/fakeram7_128x64.sv",
      "rtl/macros/fakeram7_64x28.sv",
      "rtl/macros/fakeram_256x128.sv",
      "rtl/macros/fakeram_32x46.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "tb/gqr_tb_pkg.sv",
      "tb/gqr_tb_source.sv",
      "tb/gqr_tb_fill.sv",
      "tb/gqr_tb_axi.sv",
      "tb/gqr_tb_reg.sv",
      "tb/gqr_tb_board.sv",
      "tb/gqr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss",
      "+test=errors +stray",
      "+test=resets",
      "+test=spacing",
      "+test=backpressure",
      "+test=registers +secure",
      "+test=mbist",
      "+test=shift",
      "+test=review",
      "+test=cases",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gqr_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gqr_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
