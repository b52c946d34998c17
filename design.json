{
  "top": "mdu",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "tb/mdu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +revision=3",
      "+test=backpressure +case=workload +seed=1 +pclk_phase_ns=11.3 +revision=3",
      "+test=backpressure +case=modes +seed=2 +pclk_phase_ns=6.1 +revision=3",
      "+test=modes +case=modes +revision=3",
      "+test=ratecontrol +case=ratecontrol +pclk_phase_ns=14.9 +revision=3",
      "+test=edges +case=edges +pclk_phase_ns=8.4 +revision=3",
      "+test=registers +case=registers_1_1 +revision=3",
      "+test=registers +case=fixed +seed=3 +pclk_phase_ns=13.1 +revision=3",
      "+test=core_reset +case=small +revision=3",
      "+test=core_reset +case=modes +seed=2 +pclk_phase_ns=17.9 +revision=3",
      "+test=apb_reset +case=small +revision=3",
      "+test=apb_reset +case=small +seed=4 +pclk_phase_ns=0.6 +revision=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mdu_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mdu_func.sdc"
    ]
  },
  "goal": {
    "figure": "mb_cycle_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.262 | ISO/IEC 13818-2"
    ]
  }
}
