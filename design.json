{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_pkg.sv",
    "rtl/cpr_clock_gate.sv",
    "rtl/cpr_sram.sv",
    "rtl/cpr_lane.sv",
    "rtl/cpr_gain_table.sv",
    "rtl/cpr_input_turn.sv",
    "rtl/cpr_output_turn.sv",
    "rtl/cpr_sequencer.sv",
    "rtl/cpr_tributary.sv",
    "rtl/cpr_sync.sv",
    "rtl/cpr_reset_sync.sv",
    "rtl/cpr_west_capture.sv",
    "rtl/cpr_station_in.sv",
    "rtl/cpr_station_out.sv",
    "rtl/cpr_east_align.sv",
    "rtl/cpr_lowconf.sv",
    "rtl/cpr_config_cdc.sv",
    "rtl/cpr_snapshot_cdc.sv",
    "rtl/cpr_ahb_regs.sv",
    "rtl/cpr_top.sv"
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
      "tb/models/fakeram7_256x32.sv",
      "tb/cpr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=dsp_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=read_reset_sweep",
      "+test=config_reset_sweep",
      "+test=ahb_back_to_back",
      "+test=counter_sum",
      "+test=config_change",
      "+test=overflow",
      "+test=reset_traffic"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/cpr_model.py",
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