{
  "top": "rfe_lane",
  "files": [
    "rtl/rfe_lane_pkg.sv",
    "rtl/rfe_line_index.sv",
    "rtl/rfe_footprint.sv",
    "rtl/rfe_req_queue.sv",
    "rtl/rfe_tag_lookup.sv",
    "rtl/rfe_row_stream.sv",
    "rtl/rfe_fill.sv",
    "rtl/rfe_edge_hold.sv",
    "rtl/rfe_column_select.sv",
    "rtl/rfe_merge.sv",
    "rtl/rfe_row_out.sv",
    "rtl/rfe_sram_256x128.sv",
    "rtl/rfe_sram_64x28.sv",
    "rtl/rfe_clock_gate.sv",
    "rtl/rfe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rfe_tb",
    "files": [
      "rtl/rfe_reset_pipe.sv",
      "rtl/rfe_bounds.sv",
      "rtl/rfe_dispatch.sv",
      "rtl/rfe_lite_regs.sv",
      "rtl/rfe_axi_read.sv",
      "rtl/rfe_edge_store.sv",
      "rtl/rfe_top.sv",
      "tb/rfe_tb_pkg.sv",
      "tb/rfe_axi_memory.sv",
      "tb/rfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cases",
      "+test=edges",
      "+test=regs",
      "+test=invalidate",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=refs",
      "+test=seed_random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rfe_lane/config.mk",
    "sdc": [
      "constraints/rfe_lane_func.sdc"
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
