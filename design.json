{
  "top": "anemone_pmi",
  "files": [
    "rtl/anemone_pmi_pkg.sv",
    "rtl/anemone_pmi_sync.sv",
    "rtl/anemone_pmi_clock_gate.sv",
    "rtl/anemone_pmi_sram_128x64.sv",
    "rtl/anemone_pmi_sram_256x64.sv",
    "rtl/anemone_pmi_sram_256x128.sv",
    "rtl/anemone_pmi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1625,
      "target_ns": 1.1625
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "anemone_pmi_tb",
    "files": [
      "tb/anemone_pmi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/anemone_pmi_model/engine.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/anemone_pmi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}