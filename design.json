{
  "top": "rse_cluster",
  "files": [
    "rtl/rse_forest_pkg.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_sram_256x32.sv",
    "rtl/rse_sram_128x64.sv",
    "rtl/rse_lane.sv",
    "rtl/rse_feature_buffer.sv",
    "rtl/rse_model_write.sv",
    "rtl/rse_reduce.sv",
    "rtl/rse_forest.sv",
    "rtl/rse_admission.sv",
    "rtl/rse_apb_regs.sv",
    "rtl/rse_bm25.sv",
    "rtl/rse_cascade.sv",
    "rtl/rse_counters.sv",
    "rtl/rse_divider.sv",
    "rtl/rse_doc_input.sv",
    "rtl/rse_feature_bus.sv",
    "rtl/rse_feature_queue.sv",
    "rtl/rse_model_loader.sv",
    "rtl/rse_param_sync.sv",
    "rtl/rse_reset_copy.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_result_output.sv",
    "rtl/rse_serial_divider.sv",
    "rtl/rse_slot_search.sv",
    "rtl/rse_slot_list.sv",
    "rtl/rse_sram_256x128.sv",
    "rtl/rse_sram_256x64.sv",
    "rtl/rse_stage_buffer.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "rse_tb",
    "files": [
      "tb/rse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bm25_rate",
      "+test=saturated",
      "+test=back_to_back",
      "+test=apply",
      "+test=model_error",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=load_order",
      "+test=prune",
      "+test=apply_boundary",
      "+test=apb_reset_apply"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "rse_forest"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_cluster/config.mk",
    "sdc": [
      "constraints/rse_cluster.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "An Efficient FPGA-based Accelerator for Deep Forest"
    ]
  }
}