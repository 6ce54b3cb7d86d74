{
  "top": "trigger_top",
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
    "rtl/channel_tile.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/register_bridge.sv",
    "rtl/tile_register_bus.sv",
    "rtl/top_registers.sv",
    "rtl/event_capture.sv",
    "rtl/cross_channel_logic.sv",
    "rtl/trigger_select.sv",
    "rtl/trigger_record.sv",
    "rtl/trigger_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trigger_top_tb",
    "files": [
      "tb/trigger_top_tb_pkg.sv",
      "tb/trigger_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=runt",
      "+test=cross",
      "+test=holdoff",
      "+test=registers",
      "+test=rst",
      "+test=regrst",
      "+test=readback",
      "+test=shadow",
      "+test=track_step",
      "+test=track_sort"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top.py",
  "macros": [
    "channel_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/trigger_top/setup.tcl",
    "sdc": [
      "constraints/trigger_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trigger_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
