{
  "top": "axinite_top",
  "files": [
    "build/top_metal/source/rtl/axinite_pkg.sv",
    "build/top_metal/source/rtl/common/clock_gate.sv",
    "build/top_metal/source/rtl/common/reset_sync.sv",
    "build/top_metal/source/rtl/common/sync_cell.sv",
    "build/top_metal/source/rtl/common/window_ram.sv",
    "build/top_metal/source/rtl/common/model_ram.sv",
    "build/top_metal/source/rtl/lane/axinite_lane.sv",
    "build/top_metal/source/rtl/lane/cost_accumulator.sv",
    "build/top_metal/source/rtl/lane/filter_taps.sv",
    "build/top_metal/source/rtl/lane/horizontal_filter.sv",
    "build/top_metal/source/rtl/lane/lane_control.sv",
    "build/top_metal/source/rtl/lane/sample_aligner.sv",
    "build/top_metal/source/rtl/lane/satd_unit.sv",
    "build/top_metal/source/rtl/lane/vertical_filter.sv",
    "build/top_metal/source/rtl/lane/window_store.sv",
    "build/top_metal/source/rtl/top/axinite_top.sv",
    "build/top_metal/source/rtl/top/candidate_intake.sv",
    "build/top_metal/source/rtl/top/cost_select.sv",
    "build/top_metal/source/rtl/top/cu_scheduler.sv",
    "build/top_metal/source/rtl/top/hypothesis_sequencer.sv",
    "build/top_metal/source/rtl/top/motion_field.sv",
    "build/top_metal/source/rtl/top/original_buffer.sv",
    "build/top_metal/source/rtl/top/reference_fifo.sv",
    "build/top_metal/source/rtl/top/result_output.sv",
    "build/top_metal/source/rtl/top/search_engine.sv",
    "build/top_metal/source/rtl/top/spine_stage.sv",
    "build/top_metal/source/rtl/top/subblock_issue.sv",
    "build/top_metal/source/rtl/top/window_loader.sv"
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
      "build/top_metal/source/model/axinite_model.sv",
      "build/top_metal/source/tb/axinite_stimulus.sv",
      "build/top_metal/source/tb/axinite_model_check.sv",
      "build/top_metal/source/tb/axinite_tb.sv"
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
      "+test=starve +then=reset_defaults",
      "+test=backpressure",
      "+test=displacement",
      "+test=edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/top_metal/source/model/axinite_model.sv",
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
