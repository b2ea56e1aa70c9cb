{
  "top": "usfd",
  "files": [
    "rtl/usfd_sync.sv",
    "rtl/usfd_reset_sync.sv",
    "rtl/usfd_clock_gate.sv",
    "rtl/usfd_sram_bb.sv",
    "rtl/usfd_sram_tb.sv",
    "rtl/usfd_sample_if.sv",
    "rtl/usfd_cmac.sv",
    "rtl/usfd_mac.sv",
    "rtl/usfd_bm_lane.sv",
    "rtl/usfd_bm.sv",
    "rtl/usfd_list.sv",
    "rtl/usfd_traceback.sv",
    "rtl/usfd_corr.sv",
    "rtl/usfd_regs.sv",
    "rtl/usfd_ctrl.sv",
    "rtl/usfd_bridge.sv",
    "rtl/usfd_ahb.sv",
    "rtl/usfd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usfd_tb",
    "files": [
      "tb/usfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=qpsk +seed=1",
      "+test=qam16 +seed=2",
      "+test=laterparent +seed=3",
      "+test=saturate +seed=4",
      "+test=buffers +seed=5",
      "+test=ahb_errors +seed=6",
      "+test=rst_compute +seed=7",
      "+test=rst_fabric +seed=8",
      "+test=rst_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=rst_both +seed=10",
      "+test=early_usf +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/usfd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/usfd/config.mk",
    "sdc": [
      "constraints/usfd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
