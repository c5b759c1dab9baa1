{
  "top": "bimini_spu",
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
    "build/hash/rtl/spu_lane.sv",
    "build/hash/rtl/reset_sync.sv",
    "build/hash/rtl/spu_top_resets.sv",
    "build/hash/rtl/input_slice.sv",
    "build/hash/rtl/output_merge.sv",
    "build/hash/rtl/haul_stage.sv",
    "build/hash/rtl/output_fifo.sv",
    "build/hash/rtl/ring_node0.sv",
    "build/hash/rtl/ring_exit.sv",
    "build/hash/rtl/apply_notice.sv",
    "build/hash/rtl/bimini_spu.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bimini_spu_tb",
    "files": [
      "build/hash/tb/bimini_spu_tb.sv"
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
      "+test=hash_pending",
      "+test=hash_ring_reset",
      "+test=hash_reset_core",
      "+test=hash_reset_ring",
      "+test=workload",
      "+test=backpressure",
      "+test=apply_reset",
      "+test=boundary"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "spu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bimini_spu/settings.tcl",
    "sdc": [
      "constraints/bimini_spu/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Energy and Memory Efficient Mapping of Bitonic Sorting on FPGA (R. Chen, S. Siriyal, V. K. Prasanna)"
    ]
  }
}