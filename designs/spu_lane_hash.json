{
  "top": "spu_lane",
  "files": [
    "build/hash/rtl/spu_pkg.sv",
    "build/hash/rtl/cg_cell.sv",
    "build/hash/rtl/sync_2ff.sv",
    "build/hash/rtl/lane_input.sv",
    "build/hash/rtl/id_extract.sv",
    "build/hash/rtl/sort_stage.sv",
    "build/hash/rtl/sort_fold_stage.sv",
    "build/hash/rtl/sort_network.sv",
    "build/hash/rtl/lane_config.sv",
    "build/hash/rtl/lane_ring_node.sv",
    "build/hash/rtl/sched_queue.sv",
    "build/hash/rtl/fill_pointers.sv",
    "build/hash/rtl/bank_scheduler.sv",
    "build/hash/rtl/lb_ram.sv",
    "build/hash/rtl/emitter.sv",
    "build/hash/rtl/lane_back.sv",
    "build/hash/rtl/spu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "spu_lane_tb",
    "files": [
      "build/hash/tb/spu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/hash/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=hash_workload",
      "+test=hash_ring",
      "+test=hash_masks",
      "+test=hash_apply",
      "+test=hash_reset_core",
      "+test=hash_reset_ring",
      "+test=workload",
      "+test=random +seed=1",
      "+test=backtoback",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=apply"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spu_lane/settings.tcl",
    "sdc": [
      "constraints/spu_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Energy and Memory Efficient Mapping of Bitonic Sorting on FPGA (R. Chen, S. Siriyal, V. K. Prasanna)"
    ]
  }
}