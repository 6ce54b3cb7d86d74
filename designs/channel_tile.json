{
  "top": "channel_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/config_register.sv",
    "rtl/bin_centre.sv",
    "rtl/input_stage.sv",
    "rtl/histogram_mode_stage.sv",
    "rtl/level_histogram.sv",
    "rtl/level_tracker.sv",
    "rtl/ui_limit_converter.sv",
    "rtl/tile_registers.sv",
    "rtl/transition_classifier.sv",
    "rtl/event_qualifier.sv",
    "rtl/channel_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "channel_tile_tb",
    "files": [
      "tb/channel_tile_tb_pkg.sv",
      "tb/channel_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=classify",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=qualify",
      "+test=histogram",
      "+test=track_step",
      "+test=track_start",
      "+test=track_lock",
      "+test=recentre",
      "+test=manual",
      "+test=reset",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/channel_tile/setup.tcl",
    "sdc": [
      "constraints/channel_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
