{
  "top": "llrb",
  "files": [
    "rtl/llrb_reset_sync.sv",
    "rtl/llrb_clock_gate.sv",
    "rtl/llrb_sram.sv",
    "rtl/llrb_ingress.sv",
    "rtl/llrb_hold_queue.sv",
    "rtl/llrb_slice.sv",
    "rtl/llrb_header_decoder.sv",
    "rtl/llrb_scheduler.sv",
    "rtl/llrb_merger.sv",
    "rtl/llrb_csr.sv",
    "rtl/llrb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llrb_tb",
    "files": [
      "tb/llrb_ref.sv",
      "tb/llrb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=selective",
      "+test=goback",
      "+test=limits",
      "+test=timer",
      "+test=flow_control",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/llrb_ref.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/llrb_func.sdc"
    ]
  },
  "goal": {
    "figure": "flit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
