{
  "top": "rfc",
  "files": [
    "rtl/rfc_sync.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_sram.sv",
    "rtl/rfc_bank.sv",
    "rtl/rfc_arb.sv",
    "rtl/rfc_tag.sv",
    "rtl/rfc_data.sv",
    "rtl/rfc_xbar.sv",
    "rtl/rfc_wbb.sv",
    "rtl/rfc_apb.sv",
    "rtl/rfc_cdc.sv",
    "rtl/rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfc_tb",
    "files": [
      "tb/rfc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=bypass",
      "+test=apb",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=model",
      "+test=lanes",
      "+test=drain",
      "+test=corereset",
      "+test=apbreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfc_ref.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
