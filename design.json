{
  "top": "gyrfalcon_pucch",
  "files": [
    "rtl/gyrfalcon_pucch_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/re_ingest.sv",
    "rtl/hop_tracker.sv",
    "rtl/subframe_ctrl.sv",
    "rtl/dft12.sv",
    "rtl/equalizer_multiplier.sv",
    "rtl/chan_est.sv",
    "rtl/equalizer.sv",
    "rtl/descrambler.sv",
    "rtl/soft_combiner.sv",
    "rtl/rm_sequencer.sv",
    "rtl/rm_engine.sv",
    "rtl/rm_compare_tree.sv",
    "rtl/rm_decoder.sv",
    "rtl/result_out.sv",
    "rtl/apb_regs.sv",
    "rtl/core_counters.sv",
    "rtl/soft_bank_slice.sv",
    "rtl/config_sender.sv",
    "rtl/config_receiver.sv",
    "rtl/status_sender.sv",
    "rtl/status_receiver.sv",
    "rtl/gyrfalcon_pucch.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.4005, "target_ns": 8.4005},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "gyrfalcon_pucch_tb",
    "files": ["tb/gyrfalcon_pucch_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=payloads",
      "+test=repetitions",
      "+test=multiuser",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=apb",
      "+test=backpressure",
      "+test=descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pucch_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_subframe_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
