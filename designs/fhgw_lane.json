{
  "top": "fhgw_lane",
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
    "rtl/lane/two_bank_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904,
      "target_ns": 0.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fhgw_lane_tb",
    "files": [
      "tb/common/stream_checker.sv",
      "tb/lane/fhgw_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=lane_dmrs_basic",
      "+case=lane_dmrs_2_7_11",
      "+case=lane_full_273",
      "+case=lane_power_mix",
      "+case=lane_wide_windows",
      "+case=lane_after_reset",
      "+case=lane_abandon +burst=32",
      "+case=lane_dmrs_2_7_11 +ready_percent=35 +seed=5",
      "+case=lane_user_change +ready_percent=60 +seed=11",
      "+case=lane_full_273 +replay=1 +ready_percent=50 +seed=3",
      "+case=lane_power_mix +ready_percent=45 +seed=9",
      "+case=lane_dmrs_2_7_11 +ready_low_at=100000 +ready_low_cycles=60000 +drops=1 +drain_cycles=60000"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fhgw_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fhgw_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dmrs_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
