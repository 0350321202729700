{
  "top": "mrt",
  "files": [
    "rtl/mrt_pkg.sv",
    "rtl/mrt_crc_pkg.sv",
    "rtl/mrt_sync.sv",
    "rtl/mrt_clock_gate.sv",
    "rtl/mrt_queue_ram.sv",
    "rtl/mrt_queue.sv",
    "rtl/mrt_node.sv",
    "rtl/mrt_egress_buffer.sv",
    "rtl/mrt_leaf.sv",
    "rtl/mrt_subtree.sv",
    "rtl/mrt_core_reset.sv",
    "rtl/mrt_counter.sv",
    "rtl/mrt_ingress.sv",
    "rtl/mrt_link_out.sv",
    "rtl/mrt_csr_port.sv",
    "rtl/mrt_csr_core.sv",
    "rtl/mrt_regs.sv",
    "rtl/mrt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrt_tb",
    "files": [
      "tb/mrt_model.sv",
      "tb/mrt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=multicast +seed=2",
      "+test=core_reset +seed=3",
      "+test=register_reset +seed=4",
      "+test=reset_during_read +seed=5",
      "+test=errors +seed=6",
      "+test=registers +seed=7",
      "+test=short_reset +seed=8",
      "+test=multicast +seed=9",
      "+test=short_reset +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mrt_model.sv",
  "macros": [
    "fakeram7_64x256",
    "mrt_subtree"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrt.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Li, Venkatesan and Heys, Design and implementation of a scalable switch architecture for efficient high-speed data multicasting"
    ]
  }
}
