{
  "top": "l2s",
  "files": [
    "build/eco1/src/rtl/l2s_pkg.sv",
    "build/eco1/src/rtl/l2s_sync.sv",
    "build/eco1/src/rtl/l2s_reset_sync.sv",
    "build/eco1/src/rtl/l2s_clock_gate.sv",
    "build/eco1/src/rtl/l2s_tag_ram.sv",
    "build/eco1/src/rtl/l2s_data_ram.sv",
    "build/eco1/src/rtl/l2s_bloom_ram.sv",
    "build/eco1/src/rtl/l2s_hash.sv",
    "build/eco1/src/rtl/l2s_data_path.sv",
    "build/eco1/src/rtl/l2s_rsp_queue.sv",
    "build/eco1/src/rtl/l2s_fab_out.sv",
    "build/eco1/src/rtl/l2s_fill_stage.sv",
    "build/eco1/src/rtl/l2s_miss_table.sv",
    "build/eco1/src/rtl/l2s_walker.sv",
    "build/eco1/src/rtl/l2s_epoch_ctrl.sv",
    "build/eco1/src/rtl/l2s_notice.sv",
    "build/eco1/src/rtl/l2s_tag_pipe.sv",
    "build/eco1/src/rtl/l2s.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "clk_notice",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_notice_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "l2s_tb",
    "files": [
      "build/eco1/src/tb/l2s_tb_pkg.sv",
      "build/eco1/src/tb/l2s_tb.sv"
    ],
    "inc": [
      "build/eco1/src/tb"
    ],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_line",
      "+test=boundary",
      "+test=reset_core",
      "+test=reset_notice",
      "+test=backpressure",
      "+test=config",
      "+test=walk",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/l2s_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram7_256x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
