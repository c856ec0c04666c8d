{
  "top": "rcc_slice",
  "files": [
    "rtl/rcc_pkg.sv",
    "rtl/rcc_slice.sv",
    "rtl/rcc_slice_ack_fifo.sv",
    "rtl/rcc_slice_credit.sv",
    "rtl/rcc_slice_fifo.sv",
    "rtl/rcc_slice_memq.sv",
    "rtl/rcc_slice_mshr.sv",
    "rtl/rcc_slice_replace.sv",
    "rtl/rcc_slice_update.sv",
    "rtl/rcc_slice_wbuf.sv",
    "rtl/rcc_slice_window.sv",
    "rtl/rcc_clock_gate.sv",
    "rtl/rcc_mbist_ctrl.sv",
    "rtl/rcc_reset_sync.sv",
    "rtl/rcc_sram_128x64.sv",
    "rtl/rcc_sram_256x128.sv",
    "rtl/rcc_sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rcc_tb",
    "files": [
      "rtl/rcc.sv",
      "rtl/rcc_apb_cfg.sv",
      "rtl/rcc_armed_table.sv",
      "rtl/rcc_cfg_sync.sv",
      "rtl/rcc_cm_port.sv",
      "rtl/rcc_fill_evict.sv",
      "rtl/rcc_fill_queue.sv",
      "rtl/rcc_ingress.sv",
      "rtl/rcc_mem_inbox.sv",
      "rtl/rcc_missq.sv",
      "rtl/rcc_rewind.sv",
      "rtl/rcc_rtx_arb.sv",
      "rtl/rcc_rxbus_stage.sv",
      "rtl/rcc_skid.sv",
      "rtl/rcc_spill_collect.sv",
      "rtl/rcc_sram_256x64.sv",
      "rtl/rcc_sram_rf_128x64.sv",
      "rtl/rcc_tap.sv",
      "rtl/rcc_test_access.sv",
      "rtl/rcc_timebase.sv",
      "tb/rcc_tb_pkg.sv",
      "tb/rcc_tb_dma.sv",
      "tb/rcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nak_latency",
      "+test=mbist",
      "+test=mbist_fault +stuck_macro=u_slice2.u_bnd_bank1",
      "+test=order",
      "+test=hot_qp",
      "+test=spill",
      "+test=backpressure",
      "+test=evict_armed",
      "+test=resets",
      "+test=apb_credits",
      "+test=crowded_merge"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/rcc_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rcc_slice/config.mk",
    "sdc": [
      "flow/sdc/rcc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ack_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
