{
  "top": "lamphuna_maa",
  "files": [
    "rtl/maa_clock_gate.sv",
    "rtl/maa_sync.sv",
    "rtl/maa_reset_sync.sv",
    "rtl/maa_sram_1r1w_128x64.sv",
    "rtl/maa_sram_1rw_128x64.sv",
    "rtl/maa_sram_1r1w_32x46.sv",
    "rtl/maa_timer.sv",
    "rtl/maa_lane.sv",
    "rtl/maa_crossbar.sv",
    "rtl/maa_ingress.sv",
    "rtl/maa_config.sv",
    "rtl/maa_scanner.sv",
    "rtl/maa_coalescer.sv",
    "rtl/maa_bank.sv",
    "rtl/maa_reply_arbiter.sv",
    "rtl/maa_replicate_arbiter.sv",
    "rtl/lamphuna_maa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.667,
      "target_ns": 0.667
    },
    {
      "port": "tick_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tick_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maa_tb",
    "files": [
      "tb/maa_tb_pkg.sv",
      "tb/maa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=idle",
      "+test=resets",
      "+test=backpressure",
      "+test=timeout",
      "+test=errors",
      "+test=config",
      "+test=pipeline",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/maa_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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
