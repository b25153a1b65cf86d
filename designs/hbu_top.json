{
  "top": "hbu_top",
  "files": [
    "rtl/hbu_icg.sv",
    "rtl/hbu_reset_sync.sv",
    "rtl/hbu_sram_64x256.sv",
    "rtl/hbu_bank_queue.sv",
    "rtl/hbu_bank_issue.sv",
    "rtl/hbu_bank_rmw.sv",
    "rtl/hbu_bank_clear.sv",
    "rtl/hbu_bank.sv",
    "rtl/hbu_ingress.sv",
    "rtl/hbu_sort4.sv",
    "rtl/hbu_window.sv",
    "rtl/hbu_dispatch_select.sv",
    "rtl/hbu_dispatch.sv",
    "rtl/hbu_readback.sv",
    "rtl/hbu_csr.sv",
    "rtl/hbu_events.sv",
    "rtl/hbu_clkrst.sv",
    "rtl/hbu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hbu_tb",
    "files": [
      "tb/hbu_sram_pkg.sv",
      "tb/hbu_model_pkg.sv",
      "tb/hbu_axil_master.sv",
      "tb/hbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=uniform +seed=1",
      "+test=readback +seed=1",
      "+test=readback +seed=2",
      "+test=commands +seed=1",
      "+test=commands +seed=2",
      "+test=overflow +seed=1",
      "+test=backpressure +seed=1",
      "+test=axil +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=review +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hbu_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "tb/fakeram7_64x256.sv"
    },
    {
      "name": "hbu_bank"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hbu_top/config.mk",
    "sdc": [
      "flow/hbu_top/func.sdc",
      "flow/hbu_top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_atomics_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
