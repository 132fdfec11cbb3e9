{
  "top": "snoop_filter",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_secded_encode.sv",
    "rtl/sf_secded_decode.sv",
    "rtl/sf_sram.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_handshake.sv",
    "rtl/sf_csr.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_pending_queue.sv",
    "rtl/sf_victim_table.sv",
    "rtl/sf_ingress.sv",
    "rtl/sf_egress.sv",
    "rtl/snoop_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "snoop_filter_tb",
    "files": [
      "tb/snoop_filter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=races",
      "+test=fullsets",
      "+test=ecc",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2",
      "+test=phases",
      "+test=ahb",
      "+test=backpressure",
      "+test=inject_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/snoop_filter.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
