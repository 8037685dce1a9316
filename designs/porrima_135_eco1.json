{
  "top": "porrima",
  "files": [
    "build/eco/src/rtl/porrima_pkg.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/sram_window.sv",
    "build/eco/src/rtl/sram_table.sv",
    "build/eco/src/rtl/sample_in.sv",
    "build/eco/src/rtl/sample_window.sv",
    "build/eco/src/rtl/pilot_estimator.sv",
    "build/eco/src/rtl/segment_ctrl.sv",
    "build/eco/src/rtl/candidate_gen.sv",
    "build/eco/src/rtl/metric_lane.sv",
    "build/eco/src/rtl/metric_array.sv",
    "build/eco/src/rtl/pair_search.sv",
    "build/eco/src/rtl/carrier_tracker.sv",
    "build/eco/src/rtl/pair_table.sv",
    "build/eco/src/rtl/noise_estimator.sv",
    "build/eco/src/rtl/llr_out.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/jtag_tap.sv",
    "build/eco/src/rtl/porrima.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "fabric_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "porrima_tb",
    "files": [
      "build/eco/src/tb/porrima_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=framing",
      "+test=gains,unmapped",
      "+test=core_reset",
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
  "model": "build/eco/src/model/jmd_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/porrima_135_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}