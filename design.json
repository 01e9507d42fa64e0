{
  "top": "wde",
  "files": [
    "rtl/wde_sync_bit.sv",
    "rtl/wde_reset_sync.sv",
    "rtl/wde_clock_gate.sv",
    "rtl/wde_sram_256x32.sv",
    "rtl/wde_sram_64x21.sv",
    "rtl/wde_sram_256x64.sv",
    "rtl/wde_sram_256x128.sv",
    "rtl/wde_bf16_mul.sv",
    "rtl/wde_fp32_add.sv",
    "rtl/wde_mac.sv",
    "rtl/wde_lane.sv",
    "rtl/wde_ingress.sv",
    "rtl/wde_sequencer.sv",
    "rtl/wde_act_store.sv",
    "rtl/wde_reduce.sv",
    "rtl/wde_mailbox_send.sv",
    "rtl/wde_mailbox_receive.sv",
    "rtl/wde_ring_node.sv",
    "rtl/wde_ring_core_side.sv",
    "rtl/wde_ring.sv",
    "rtl/wde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "port": "core_rst_n",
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
    "top": "wde_tb",
    "files": [
      "tb/wde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=skew",
      "+case=mixed",
      "+case=tensors",
      "+case=malformed",
      "+case=act",
      "+case=backpressure,drain",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=resets",
      "+case=arith",
      "+case=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wde_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x21",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wde_func.sdc",
      "constraints/wde_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}