{
  "top": "bimini_spu",
  "files": [
    "rtl/spu_pkg.sv",
    "rtl/cg_cell.sv",
    "rtl/sync_2ff.sv",
    "rtl/lane_input.sv",
    "rtl/id_extract.sv",
    "rtl/sort_stage.sv",
    "rtl/sort_fold_stage.sv",
    "rtl/sort_network.sv",
    "rtl/lane_config.sv",
    "rtl/lane_ring_node.sv",
    "rtl/sched_queue.sv",
    "rtl/fill_pointers.sv",
    "rtl/bank_scheduler.sv",
    "rtl/lb_ram.sv",
    "rtl/emitter.sv",
    "rtl/lane_back.sv",
    "rtl/spu_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/spu_top_resets.sv",
    "rtl/input_slice.sv",
    "rtl/output_merge.sv",
    "rtl/haul_stage.sv",
    "rtl/output_fifo.sv",
    "rtl/ring_node0.sv",
    "rtl/ring_exit.sv",
    "rtl/apply_notice.sv",
    "rtl/bimini_spu.sv"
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
      "tb/bimini_spu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=skew",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=apply",
      "+test=apply_reset",
      "+test=boundary",
      "+test=handshake"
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