{
  "top": "axinite_top",
  "files": [
    "rtl/axinite_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/window_ram.sv",
    "rtl/common/model_ram.sv",
    "rtl/lane/axinite_lane.sv",
    "rtl/lane/cost_accumulator.sv",
    "rtl/lane/filter_taps.sv",
    "rtl/lane/horizontal_filter.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/sample_aligner.sv",
    "rtl/lane/satd_unit.sv",
    "rtl/lane/vertical_filter.sv",
    "rtl/lane/window_store.sv",
    "rtl/top/axinite_top.sv",
    "rtl/top/candidate_intake.sv",
    "rtl/top/cost_select.sv",
    "rtl/top/cu_scheduler.sv",
    "rtl/top/hypothesis_sequencer.sv",
    "rtl/top/motion_field.sv",
    "rtl/top/original_buffer.sv",
    "rtl/top/reference_fifo.sv",
    "rtl/top/result_output.sv",
    "rtl/top/search_engine.sv",
    "rtl/top/spine_stage.sv",
    "rtl/top/subblock_issue.sv",
    "rtl/top/window_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "ref_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "axinite_tb",
    "files": [
      "model/axinite_model.sv",
      "tb/axinite_stimulus.sv",
      "tb/axinite_model_check.sv",
      "tb/axinite_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_alone",
      "+test=reset_sweep",
      "+test=reset_length",
      "+test=config",
      "+test=abort",
      "+test=starve",
      "+test=backpressure",
      "+test=displacement",
      "+test=edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/axinite_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "axinite_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/constraints/top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
