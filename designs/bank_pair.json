{
  "top": "bank_pair",
  "files": [
    "rtl/spm_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/atomic_alu.sv",
    "rtl/req_queue.sv",
    "rtl/bank_arbiter.sv",
    "rtl/rsp_queue.sv",
    "rtl/bank.sv",
    "rtl/ring_node.sv",
    "rtl/bank_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "tb_scratchpad",
    "files": [
      "rtl/spm_pkg.sv",
      "rtl/reset_sync.sv",
      "rtl/clock_mux.sv",
      "rtl/port_stage.sv",
      "rtl/slot_allocator.sv",
      "rtl/landing_buffer.sv",
      "rtl/port_merge.sv",
      "rtl/scratchpad.sv",
      "tb/spm_ref_model.sv",
      "tb/tb_scratchpad.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.u_part_0",
    "plusargs": [
      "+test=ops",
      "+test=forward",
      "+test=hot",
      "+test=latency",
      "+test=workload",
      "+test=slots",
      "+test=ring",
      "+test=resets",
      "+test=crossing_resets",
      "+test=ring_reset_write",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/spm_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bank_pair.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
