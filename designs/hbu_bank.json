{
  "top": "hbu_bank",
  "files": [
    "rtl/hbu_icg.sv",
    "rtl/hbu_sram_64x256.sv",
    "rtl/hbu_bank_queue.sv",
    "rtl/hbu_bank_issue.sv",
    "rtl/hbu_bank_rmw.sv",
    "rtl/hbu_bank_clear.sv",
    "rtl/hbu_bank.sv"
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
    "sync": true
  },
  "bench": {
    "top": "hbu_tb",
    "files": [
      "rtl/hbu_reset_sync.sv",
      "rtl/hbu_ingress.sv",
      "rtl/hbu_sort4.sv",
      "rtl/hbu_window.sv",
      "rtl/hbu_dispatch_select.sv",
      "rtl/hbu_dispatch.sv",
      "rtl/hbu_readback.sv",
      "rtl/hbu_csr.sv",
      "rtl/hbu_events.sv",
      "rtl/hbu_clkrst.sv",
      "rtl/hbu_top.sv",
      "tb/hbu_sram_pkg.sv",
      "tb/hbu_model_pkg.sv",
      "tb/hbu_axil_master.sv",
      "tb/hbu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "instance": "dut.u_bank0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hbu_bank/config.mk",
    "sdc": [
      "flow/hbu_bank/func.sdc",
      "flow/hbu_bank/shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
