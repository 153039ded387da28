{
  "top": "kvpf",
  "files": [
    "rtl/kvpf_pkg.sv",
    "rtl/kvpf_sync.sv",
    "rtl/kvpf_reset_sync.sv",
    "rtl/kvpf_clock_gate.sv",
    "rtl/kvpf_sram_sp.sv",
    "rtl/kvpf_sram_rf.sv",
    "rtl/kvpf_secded.sv",
    "rtl/kvpf_stream_in.sv",
    "rtl/kvpf_intake.sv",
    "rtl/kvpf_btc.sv",
    "rtl/kvpf_dedup_queue.sv",
    "rtl/kvpf_dedup.sv",
    "rtl/kvpf_stage_fifo.sv",
    "rtl/kvpf_port_list.sv",
    "rtl/kvpf_stage.sv",
    "rtl/kvpf_issue.sv",
    "rtl/kvpf_apb.sv",
    "rtl/kvpf_csr_core.sv",
    "rtl/kvpf_bist.sv",
    "rtl/kvpf_gate_ctrl.sv",
    "rtl/kvpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvpf_tb",
    "files": [
      "tb/kvpf_macro_probe.sv",
      "tb/kvpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=half",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=credits",
      "+test=apb",
      "+test=bist",
      "+test=dedup",
      "+test=fence",
      "+test=order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/kvpf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kvpf_func.sdc"
    ]
  },
  "goal": {
    "figure": "step_drain_slack_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
