{
  "top": "kodiak_rdoq",
  "files": [
    "rtl/rdoq_queue.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_res_bank.sv",
    "rtl/rdoq_level_bank.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_writer.sv",
    "rtl/rdoq_feed.sv",
    "rtl/rdoq_engine.sv",
    "rtl/rdoq_line_history.sv",
    "rtl/rdoq_level_collect.sv",
    "rtl/rdoq_level_out.sv",
    "rtl/rdoq_rec_out.sv",
    "rtl/rdoq_cost.sv",
    "rtl/rdoq_tables.sv",
    "rtl/rdoq_axil.sv",
    "rtl/kodiak_rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "lite_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kodiak_rdoq_tb",
    "files": [
      "tb/kodiak_rdoq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sizes",
      "+test=mixed +seed=1",
      "+test=workload",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=tables",
      "+test=framing",
      "+test=short_lines",
      "+test=qpmix",
      "+test=clip",
      "+test=enable",
      "+test=table_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdoq.c",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/clocks_850.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
