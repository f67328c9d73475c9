{
  "top": "anemone_pmi",
  "files": [
    "rtl/anemone_pmi_pkg.sv",
    "rtl/anemone_pmi_sinr_schedule_pkg.sv",
    "rtl/anemone_pmi.sv",
    "rtl/anemone_pmi_acc.sv",
    "rtl/anemone_pmi_cap.sv",
    "rtl/anemone_pmi_cap_slot.sv",
    "rtl/anemone_pmi_cap_slots.sv",
    "rtl/anemone_pmi_clock_gate.sv",
    "rtl/anemone_pmi_cov.sv",
    "rtl/anemone_pmi_cov_buffer.sv",
    "rtl/anemone_pmi_cov_mac.sv",
    "rtl/anemone_pmi_cov_multiplier.sv",
    "rtl/anemone_pmi_cov_program.sv",
    "rtl/anemone_pmi_ebuf.sv",
    "rtl/anemone_pmi_out.sv",
    "rtl/anemone_pmi_proj.sv",
    "rtl/anemone_pmi_proj_compressor.sv",
    "rtl/anemone_pmi_proj_element.sv",
    "rtl/anemone_pmi_proj_lanes.sv",
    "rtl/anemone_pmi_proj_operands.sv",
    "rtl/anemone_pmi_proj_power.sv",
    "rtl/anemone_pmi_regs.sv",
    "rtl/anemone_pmi_seq.sv",
    "rtl/anemone_pmi_sinr.sv",
    "rtl/anemone_pmi_sinr_adder.sv",
    "rtl/anemone_pmi_sinr_compressor.sv",
    "rtl/anemone_pmi_sinr_engine.sv",
    "rtl/anemone_pmi_sinr_fma.sv",
    "rtl/anemone_pmi_sinr_log2.sv",
    "rtl/anemone_pmi_sinr_multiplier.sv",
    "rtl/anemone_pmi_sinr_qport.sv",
    "rtl/anemone_pmi_sinr_recip.sv",
    "rtl/anemone_pmi_sinr_tail.sv",
    "rtl/anemone_pmi_sinr_tofloat.sv",
    "rtl/anemone_pmi_sram_128x64.sv",
    "rtl/anemone_pmi_sram_256x128.sv",
    "rtl/anemone_pmi_sram_256x64.sv",
    "rtl/anemone_pmi_sync.sv",
    "rtl/anemone_pmi_trk.sv"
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
      "+case=workload",
      "+case=stalls",
      "+case=backpressure",
      "+case=registers",
      "+case=registers_free",
      "+case=resets",
      "+case=onesub",
      "+case=malformed",
      "+case=codebook",
      "+case=extremes",
      "+test=regport +seed=1 +verilator+rand+reset+1",
      "+test=regport +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ],
    "timescale": "1ns/1ps"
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