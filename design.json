{
  "top": "tdmr_sova",
  "files": [
    "rtl/sova_acs.sv",
    "rtl/sova_apb.sv",
    "rtl/sova_bmu.sv",
    "rtl/sova_clock_gate.sv",
    "rtl/sova_fabric_bus.sv",
    "rtl/sova_filter_bank.sv",
    "rtl/sova_input.sv",
    "rtl/sova_loader.sv",
    "rtl/sova_output.sv",
    "rtl/sova_regs.sv",
    "rtl/sova_reset_sync.sv",
    "rtl/sova_rex.sv",
    "rtl/sova_sram.sv",
    "rtl/sova_sync.sv",
    "rtl/sova_table.sv",
    "rtl/sova_zone_regs.sv",
    "rtl/tdmr_sova.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "det_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 1.876,
      "target_ns": 1.876
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "det_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdmr_sova_tb",
    "files": [
      "tb/tdmr_sova_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=short,framing,drops",
      "+test=fullscale,scaling",
      "+test=random +zone_lead=3",
      "+test=det_reset,reset_live",
      "+test=apb_reset,fab_reset",
      "+test=tables",
      "+test=stalls +seed=2 +case=random",
      "+test=reset_edges",
      "+test=zone_gapless,gapless,drain_short",
      "+test=load_reset,load_zone,load_rewrite,load_reload,zone_late,zone_short,cut_late"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sova_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_llr_bits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Pattern-Dependent Noise Prediction in Signal-Dependent Noise",
      "Signal Detection for Pattern Dependent Noise Channel"
    ]
  }
}
