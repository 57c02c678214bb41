{
  "top": "cpr_tributary",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_gain_table.sv",
    "rtl/cpr_input_turn.sv",
    "rtl/cpr_output_turn.sv",
    "rtl/cpr_sequencer.sv",
    "rtl/cpr_tributary.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cpr_tributary_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/cpr_tributary_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tributary"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=odd_gap",
      "+test=config_change",
      "+test=forget_0",
      "+test=forget_31",
      "+test=reset_mid",
      "+test=seed_order",
      "+test=first_block",
      "+test=spacing",
      "+test=overflow",
      "+test=reset_sweep"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_tributary_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}