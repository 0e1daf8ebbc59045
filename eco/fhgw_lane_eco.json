{
  "top": "fhgw_lane",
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
    "build/eco/rtl/lane/two_bank_store.sv"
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
      "build/eco/tb/common/stream_checker.sv",
      "build/eco/tb/lane/fhgw_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=lane_noise_wide +dmrs_cycles=25529",
      "+case=lane_noise_threshold +dmrs_cycles=24841",
      "+case=lane_noise_reset +dmrs_cycles=25528",
      "+case=lane_dmrs_basic +dmrs_cycles=24439",
      "+case=lane_wide_windows +dmrs_cycles=24439",
      "+case=lane_after_reset +dmrs_cycles=24439",
      "+case=lane_abandon +burst=32 +dmrs_cycles=24439",
      "+case=lane_dmrs_2_7_11 +ready_percent=35 +seed=5",
      "+case=lane_user_change +ready_percent=60 +seed=11",
      "+case=lane_full_273 +replay=1 +ready_percent=50 +seed=3",
      "+case=lane_power_mix +ready_percent=45 +seed=9",
      "+case=lane_dmrs_2_7_11 +ready_low_at=125000 +ready_low_cycles=40000 +drops=1 +drain_cycles=60000"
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
