{
  "top": "usfd",
  "files": [
    "build/eco_drill/src/rtl/usfd_sync.sv",
    "build/eco_drill/src/rtl/usfd_reset_sync.sv",
    "build/eco_drill/src/rtl/usfd_clock_gate.sv",
    "build/eco_drill/src/rtl/usfd_sram_bb.sv",
    "build/eco_drill/src/rtl/usfd_sram_tb.sv",
    "build/eco_drill/src/rtl/usfd_sample_if.sv",
    "build/eco_drill/src/rtl/usfd_cmac.sv",
    "build/eco_drill/src/rtl/usfd_mac.sv",
    "build/eco_drill/src/rtl/usfd_bm_lane.sv",
    "build/eco_drill/src/rtl/usfd_bm.sv",
    "build/eco_drill/src/rtl/usfd_list.sv",
    "build/eco_drill/src/rtl/usfd_traceback.sv",
    "build/eco_drill/src/rtl/usfd_corr.sv",
    "build/eco_drill/src/rtl/usfd_regs.sv",
    "build/eco_drill/src/rtl/usfd_ctrl.sv",
    "build/eco_drill/src/rtl/usfd_bridge.sv",
    "build/eco_drill/src/rtl/usfd_ahb.sv",
    "build/eco_drill/src/rtl/usfd.sv"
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
      "build/eco_drill/src/tb/usfd_tb.sv"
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
      "+test=drill +seed=12",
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
    "config": "build/eco_drill/src/flow/usfd/config.mk",
    "sdc": [
      "build/eco_drill/src/constraints/usfd_func.sdc"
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
