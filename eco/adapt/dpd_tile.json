{
  "top": "dpd_tile",
  "files": [
    "build/adapt/src/rtl/dpd_pkg.sv",
    "build/adapt/src/rtl/dpd_clock_gate.sv",
    "build/adapt/src/rtl/dpd_tile_ft.sv",
    "build/adapt/src/rtl/dpd_coef_bank.sv",
    "build/adapt/src/rtl/dpd_lane.sv",
    "build/adapt/src/rtl/dpd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.903,
      "target_ns": 0.903
    }
  ],
  "reset": {
    "port": "west_rst_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "abancay_dpd_tb",
    "files": [
      "build/adapt/src/rtl/dpd_sync.sv",
      "build/adapt/src/rtl/dpd_reset_sync.sv",
      "build/adapt/src/rtl/dpd_sram_256x64.sv",
      "build/adapt/src/rtl/dpd_sram_256x32.sv",
      "build/adapt/src/rtl/dpd_sram_64x28.sv",
      "build/adapt/src/rtl/dpd_feeder.sv",
      "build/adapt/src/rtl/dpd_capture.sv",
      "build/adapt/src/rtl/dpd_lms.sv",
      "build/adapt/src/rtl/dpd_coef_master.sv",
      "build/adapt/src/rtl/dpd_regport.sv",
      "build/adapt/src/rtl/dpd_regfile.sv",
      "build/adapt/src/rtl/abancay_dpd.sv",
      "build/adapt/src/tb/abancay_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/adapt/src/tests/cases"
    ],
    "instance": "dut.u_tile0",
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=squelch",
      "+test=commits",
      "+test=registers",
      "+test=broadcast",
      "+test=lms",
      "+test=lms_stop",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_sweep +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=walk_reset",
      "+test=replay"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/adapt/src/model/dpd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dpd_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
