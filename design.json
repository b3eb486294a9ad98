{
  "top": "lowick_chip",
  "files": [
    "rtl/nfc_constants_pkg.sv",
    "rtl/sync2.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p512x64.sv",
    "rtl/sram_1p256x64.sv",
    "rtl/sram_2p256x32.sv",
    "rtl/tdm_rx.sv",
    "rtl/tdm_tx.sv",
    "rtl/ring_if.sv",
    "rtl/cfg_regs.sv",
    "rtl/hop_sched.sv",
    "rtl/hist_ctrl.sv",
    "rtl/fft_engine.sv",
    "rtl/cordic.sv",
    "rtl/freq_est.sv",
    "rtl/remap_accumulator.sv",
    "rtl/remap.sv",
    "rtl/ola.sv",
    "rtl/mbist.sv",
    "rtl/lowick_core.sv",
    "rtl/lowick_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "tdm_bclk",
      "period_ns": 244.14,
      "target_ns": 244.14
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lowick_tb",
    "files": [
      "tb/lowick_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=core_reset",
      "+test=tdm_reset",
      "+test=chip_reset",
      "+test=sync_errors",
      "+test=bist",
      "+test=test_mode"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nfc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}