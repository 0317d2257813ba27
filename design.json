{
  "top": "trg",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg.sv",
    "rtl/trg_access.sv",
    "rtl/trg_align_line.sv",
    "rtl/trg_capture.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_comparator.sv",
    "rtl/trg_field_select.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_ring_bridge.sv",
    "rtl/trg_ring_node.sv",
    "rtl/trg_sequencer.sv",
    "rtl/trg_sram.sv",
    "rtl/trg_stage.sv",
    "rtl/trg_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trg_tb",
    "files": [
      "tb/trg_model.sv",
      "tb/trg_bench_pkg.sv",
      "tb/trg_bench_clocks.sv",
      "tb/trg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rearm",
      "+test=freeze",
      "+test=registers",
      "+test=ring_gaps",
      "+test=core_reset",
      "+test=resets",
      "+test=compare",
      "+test=prescale",
      "+test=disarm_trigger",
      "+test=random +seed=2",
      "+test=reset_capture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/trg_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/trg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vectors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
