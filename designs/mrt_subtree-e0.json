{
  "top": "mrt_subtree",
  "files": [
    "build/e0/src/rtl/mrt_pkg.sv",
    "build/e0/src/rtl/mrt_crc_pkg.sv",
    "build/e0/src/rtl/mrt_sync.sv",
    "build/e0/src/rtl/mrt_clock_gate.sv",
    "build/e0/src/rtl/mrt_queue_ram.sv",
    "build/e0/src/rtl/mrt_queue.sv",
    "build/e0/src/rtl/mrt_node.sv",
    "build/e0/src/rtl/mrt_egress_buffer.sv",
    "build/e0/src/rtl/mrt_leaf.sv",
    "build/e0/src/rtl/mrt_subtree.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mrt_tb",
    "files": [
      "build/e0/src/rtl/mrt_core_reset.sv",
      "build/e0/src/rtl/mrt_counter.sv",
      "build/e0/src/rtl/mrt_ingress.sv",
      "build/e0/src/rtl/mrt_link_out.sv",
      "build/e0/src/rtl/mrt_csr_port.sv",
      "build/e0/src/rtl/mrt_csr_core.sv",
      "build/e0/src/rtl/mrt_regs.sv",
      "build/e0/src/rtl/mrt.sv",
      "build/e0/src/tb/mrt_model.sv",
      "build/e0/src/tb/mrt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_subtree0",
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
      "+test=short_reset +seed=10",
      "+test=empty_bitmap +seed=11",
      "+test=empty_bitmap_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/e0/src/tb/mrt_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mrt_subtree.func.sdc"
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
