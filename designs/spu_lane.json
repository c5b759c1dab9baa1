{
  "top": "spu_lane",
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
    "rtl/spu_lane.sv"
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
      "tb/spu_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=backtoback",
      "+test=r2",
      "+test=r3",
      "+test=fullpart",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=apply",
      "+test=ring"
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