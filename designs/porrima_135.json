{
  "top": "porrima",
  "files": [
    "rtl/porrima_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_window.sv",
    "rtl/sram_table.sv",
    "rtl/sample_in.sv",
    "rtl/sample_window.sv",
    "rtl/pilot_estimator.sv",
    "rtl/segment_ctrl.sv",
    "rtl/candidate_gen.sv",
    "rtl/metric_lane.sv",
    "rtl/metric_array.sv",
    "rtl/pair_search.sv",
    "rtl/carrier_tracker.sv",
    "rtl/pair_table.sv",
    "rtl/noise_estimator.sv",
    "rtl/llr_out.sv",
    "rtl/ahb_regs.sv",
    "rtl/mbist.sv",
    "rtl/jtag_tap.sv",
    "rtl/porrima.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "fabric_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "porrima_tb",
    "files": ["tb/porrima_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=framing",
      "+test=gains,unmapped",
      "+test=core_reset,status_refresh",
      "+test=fabric_reset,error_reset",
      "+test=resets",
      "+test=bist",
      "+test=pilot_hold",
      "+test=queued",
      "+test=jtag,idcode",
      "+test=clock_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jmd_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/porrima_135_func.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
