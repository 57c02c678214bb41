{
  "top": "cpr_top",
  "files": [
    "build/eco1/src/rtl/cpr_pkg.sv",
    "build/eco1/src/rtl/cpr_clock_gate.sv",
    "build/eco1/src/rtl/cpr_sram.sv",
    "build/eco1/src/rtl/cpr_lane.sv",
    "build/eco1/src/rtl/cpr_gain_table.sv",
    "build/eco1/src/rtl/cpr_input_turn.sv",
    "build/eco1/src/rtl/cpr_output_turn.sv",
    "build/eco1/src/rtl/cpr_sequencer.sv",
    "build/eco1/src/rtl/cpr_tributary.sv",
    "build/eco1/src/rtl/cpr_sync.sv",
    "build/eco1/src/rtl/cpr_reset_sync.sv",
    "build/eco1/src/rtl/cpr_west_capture.sv",
    "build/eco1/src/rtl/cpr_station_in.sv",
    "build/eco1/src/rtl/cpr_station_out.sv",
    "build/eco1/src/rtl/cpr_east_align.sv",
    "build/eco1/src/rtl/cpr_lowconf.sv",
    "build/eco1/src/rtl/cpr_config_cdc.sv",
    "build/eco1/src/rtl/cpr_snapshot_cdc.sv",
    "build/eco1/src/rtl/cpr_ahb_regs.sv",
    "build/eco1/src/rtl/cpr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_top_tb",
    "files": [
      "build/eco1/src/tb/models/fakeram7_256x32.sv",
      "build/eco1/src/tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases/top"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases/top",
      "+test=gaps +cases=build/eco1/src/tests/cases/top",
      "+test=dsp_reset +cases=build/eco1/src/tests/cases/top",
      "+test=fab_reset +cases=build/eco1/src/tests/cases/top",
      "+test=both_resets +cases=build/eco1/src/tests/cases/top",
      "+test=read_reset_sweep +cases=build/eco1/src/tests/cases/top",
      "+test=config_reset_sweep +cases=build/eco1/src/tests/cases/top",
      "+test=ahb_back_to_back +cases=build/eco1/src/tests/cases/top",
      "+test=counter_sum +cases=build/eco1/src/tests/cases/top",
      "+test=config_change +cases=build/eco1/src/tests/cases/top",
      "+test=overflow +cases=build/eco1/src/tests/cases/top",
      "+test=reset_traffic +cases=build/eco1/src/tests/cases/top"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/cpr_model.py",
  "macros": [
    "cpr_tributary",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cpr_top_func.sdc"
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
