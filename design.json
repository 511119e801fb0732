{
  "top": "cottonwood_fms",
  "files": [
    "rtl/fms_clock_gate.sv",
    "rtl/fms_reset_sync.sv",
    "rtl/fms_sync.sv",
    "rtl/fms_sram_128x64.sv",
    "rtl/fms_sram_64x64.sv",
    "rtl/fms_skid.sv",
    "rtl/fms_scoreboard.sv",
    "rtl/fms_ingress.sv",
    "rtl/fms_control.sv",
    "rtl/fms_store.sv",
    "rtl/fms_crossbar.sv",
    "rtl/fms_lane.sv",
    "rtl/fms_packer.sv",
    "rtl/fms_config.sv",
    "rtl/fms_apb.sv",
    "rtl/cottonwood_fms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "cottonwood_fms_tb",
    "files": [
      "tb/fms_macro_events.sv",
      "tb/cottonwood_fms_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=hazards",
      "+test=scoreboard",
      "+test=hazard_check",
      "+test=core_reset",
      "+test=config",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fms_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}