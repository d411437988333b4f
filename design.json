{
  "top": "cell_searcher",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/nco_rom.sv",
    "rtl/npss_replica.sv",
    "rtl/twiddle_rom.sv",
    "rtl/zc_rom.sv",
    "rtl/sample_in.sv",
    "rtl/dechirp_nco.sv",
    "rtl/npss_history.sv",
    "rtl/cordic_angle.sv",
    "rtl/rate_estimator.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/nsss_lane.sv",
    "rtl/lane_scheduler.sv",
    "rtl/energy_store.sv",
    "rtl/peak_picker.sv",
    "rtl/search_control.sv",
    "rtl/apb_regs.sv",
    "rtl/cell_searcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "cell_searcher_tb",
    "files": [
      "tb/cell_searcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reps4",
      "+test=stalls +seed=2",
      "+test=reps16",
      "+test=freq_rate",
      "+test=missed_strobe",
      "+test=parity",
      "+test=timeout_stop",
      "+test=apb_reset",
      "+test=reset_min +seed=3",
      "+test=strobe_late1 +then=strobe_early1",
      "+test=strobe_step_early +then=strobe_early2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cell_searcher_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/cell_searcher_func.sdc"
    ]
  },
  "goal": {
    "figure": "pass_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
