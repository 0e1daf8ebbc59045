{
  "top": "fhgw_top",
  "files": [
    "build/eco/rtl/common/clock_gate.sv",
    "build/eco/rtl/common/reset_sync.sv",
    "build/eco/rtl/common/sram_sp.sv",
    "build/eco/rtl/common/sync_bit.sv",
    "build/eco/rtl/lane/lane_types.sv",
    "build/eco/rtl/lane/addr_gen.sv",
    "build/eco/rtl/lane/butterfly.sv",
    "build/eco/rtl/lane/cir_window.sv",
    "build/eco/rtl/lane/complex_product.sv",
    "build/eco/rtl/lane/data_store.sv",
    "build/eco/rtl/lane/dmrs_corr.sv",
    "build/eco/rtl/lane/fft_engine.sv",
    "build/eco/rtl/lane/fhgw_lane.sv",
    "build/eco/rtl/lane/lane_cfg.sv",
    "build/eco/rtl/lane/lane_ingest.sv",
    "build/eco/rtl/lane/lane_out.sv",
    "build/eco/rtl/lane/noise_capture.sv",
    "build/eco/rtl/lane/noise_gate.sv",
    "build/eco/rtl/lane/noise_port.sv",
    "build/eco/rtl/lane/peak_search.sv",
    "build/eco/rtl/lane/phase_rotate.sv",
    "build/eco/rtl/lane/store_pair.sv",
    "build/eco/rtl/lane/sync_fifo.sv",
    "build/eco/rtl/lane/twiddle_init.sv",
    "build/eco/rtl/lane/two_bank_store.sv",
    "rtl/top/apb_bridge.sv",
    "rtl/top/apb_slave.sv",
    "rtl/top/axis_skid.sv",
    "rtl/top/bfp_compressor.sv",
    "rtl/top/cpri_deframer.sv",
    "rtl/top/fhgw_top.sv",
    "rtl/top/lane_merge.sv",
    "rtl/top/sample_pipe.sv",
    "rtl/top/section_builder.sv",
    "rtl/top/slot_table.sv",
    "rtl/top/symbol_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fhgw_top_tb",
    "files": [
      "build/eco/tb/common/stream_checker.sv",
      "build/eco/tb/common/apb_checker.sv",
      "build/eco/tb/top/fhgw_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=top_eco_workload",
      "+case=top_commit +apb_reset_commit=5 +tready_percent=70 +seed=4",
      "+case=top_relock",
      "+case=top_overrun +stall_slot=17600 +stall_cycles=20000 +drops=1 +lane_drops=11110000",
      "+case=top_core_reset +core_reset_slot=22500 +core_reset_packet=1 +core_reset_apb=1 +core_reset_on_hfs=0",
      "+case=top_answer_reset +answer_reset=1",
      "+case=top_apb_reset_commit"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fhgw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fhgw_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fhgw_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
