{
  "top": "fhgw_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_sp.sv",
    "rtl/common/sync_bit.sv",
    "rtl/lane/lane_types.sv",
    "rtl/lane/addr_gen.sv",
    "rtl/lane/butterfly.sv",
    "rtl/lane/cir_window.sv",
    "rtl/lane/complex_product.sv",
    "rtl/lane/data_store.sv",
    "rtl/lane/dmrs_corr.sv",
    "rtl/lane/fft_engine.sv",
    "rtl/lane/fhgw_lane.sv",
    "rtl/lane/lane_cfg.sv",
    "rtl/lane/lane_ingest.sv",
    "rtl/lane/lane_out.sv",
    "rtl/lane/peak_search.sv",
    "rtl/lane/phase_rotate.sv",
    "rtl/lane/store_pair.sv",
    "rtl/lane/sync_fifo.sv",
    "rtl/lane/twiddle_init.sv",
    "rtl/lane/two_bank_store.sv",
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
      "tb/common/stream_checker.sv",
      "tb/common/apb_checker.sv",
      "tb/top/fhgw_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=top_workload",
      "+case=top_commit +apb_reset_commit=5 +tready_percent=70 +seed=4 +early_stream=1",
      "+case=top_relock",
      "+case=top_overrun +stall_slot=17600 +stall_cycles=20000 +drops=1 +lane_drops=11110000",
      "+case=top_core_reset +core_reset_slot=22500 +core_reset_packet=1 +core_reset_apb=1 +core_reset_on_hfs=0",
      "+case=top_answer_reset +answer_reset=1",
      "+case=top_apb_reset_commit",
      "+case=top_commit_margin +early_stream=1",
      "+case=top_dead_link +flap_link=0 +early_stream=1"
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
