{
  "top": "lowick_chip",
  "files": [
    "build/eco1/src/rtl/nfc_constants_pkg.sv",
    "build/eco1/src/rtl/sync2.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/sram_1p512x64.sv",
    "build/eco1/src/rtl/sram_1p256x64.sv",
    "build/eco1/src/rtl/sram_2p256x32.sv",
    "build/eco1/src/rtl/tdm_rx.sv",
    "build/eco1/src/rtl/tdm_tx.sv",
    "build/eco1/src/rtl/ring_if.sv",
    "build/eco1/src/rtl/cfg_regs.sv",
    "build/eco1/src/rtl/hop_sched.sv",
    "build/eco1/src/rtl/hist_ctrl.sv",
    "build/eco1/src/rtl/fft_engine.sv",
    "build/eco1/src/rtl/cordic.sv",
    "build/eco1/src/rtl/freq_est.sv",
    "build/eco1/src/rtl/remap_accumulator.sv",
    "build/eco1/src/rtl/remap_lead.sv",
    "build/eco1/src/rtl/remap.sv",
    "build/eco1/src/rtl/ola.sv",
    "build/eco1/src/rtl/mbist.sv",
    "build/eco1/src/rtl/lowick_core.sv",
    "build/eco1/src/rtl/lowick_chip.sv"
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
      "build/eco1/src/tb/lowick_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases/",
      "+test=ring +cases=build/eco1/src/tests/cases/",
      "+test=core_reset +cases=build/eco1/src/tests/cases/",
      "+test=tdm_reset +cases=build/eco1/src/tests/cases/",
      "+test=chip_reset +cases=build/eco1/src/tests/cases/",
      "+test=sync_errors +cases=build/eco1/src/tests/cases/",
      "+test=bist +cases=build/eco1/src/tests/cases/",
      "+test=test_mode +cases=build/eco1/src/tests/cases/",
      "+test=floor_rule +cases=build/eco1/src/tests/cases/",
      "+test=pair_rule +cases=build/eco1/src/tests/cases/",
      "+test=centred_tones +cases=build/eco1/src/tests/cases/",
      "+test=weak_tones +cases=build/eco1/src/tests/cases/"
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
