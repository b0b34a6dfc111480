{
  "top": "tru",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/*.sv",
    "rtl/asap7/tru_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tru_tb",
    "files": [
      "tb/tru_axi_checker.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=servo_p05",
      "+test=servo_p20",
      "+test=servo_p30",
      "+test=range_low_snr",
      "+test=phase_step",
      "+test=drain",
      "+test=both_gates",
      "+test=resets",
      "+test=clears",
      "+test=config_during_gate",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tru_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/asap7/config.mk",
    "sdc": [
      "constraints/asap7/func.sdc"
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
