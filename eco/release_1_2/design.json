{
  "top": "tours_ipb",
  "files": [
    "build/eco/src/rtl/ipb_sync.sv",
    "build/eco/src/rtl/ipb_reset_sync.sv",
    "build/eco/src/rtl/ipb_clock_gate.sv",
    "build/eco/src/rtl/ipb_sram_data.sv",
    "build/eco/src/rtl/ipb_sram_tag.sv",
    "build/eco/src/rtl/ipb_sram_filter.sv",
    "build/eco/src/rtl/ipb_apb_regs.sv",
    "build/eco/src/rtl/ipb_cand_pipe.sv",
    "build/eco/src/rtl/ipb_casc_queue.sv",
    "build/eco/src/rtl/ipb_cfg_cdc.sv",
    "build/eco/src/rtl/ipb_core.sv",
    "build/eco/src/rtl/ipb_counters.sv",
    "build/eco/src/rtl/ipb_data_array.sv",
    "build/eco/src/rtl/ipb_demand.sv",
    "build/eco/src/rtl/ipb_fill_pipe.sv",
    "build/eco/src/rtl/ipb_filter.sv",
    "build/eco/src/rtl/ipb_in_reg.sv",
    "build/eco/src/rtl/ipb_invalidate.sv",
    "build/eco/src/rtl/ipb_opt.sv",
    "build/eco/src/rtl/ipb_prom_queue.sv",
    "build/eco/src/rtl/ipb_tag_array.sv",
    "build/eco/src/rtl/tours_ipb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_l2",
      "period_ns": 1.17647,
      "target_ns": 1.17647
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_l2_n",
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
    "top": "tours_ipb_tb",
    "files": [
      "build/eco/src/model/ipb_model_pkg.sv",
      "build/eco/src/tb/tours_ipb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_l2",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=parity",
      "+test=races",
      "+test=filter",
      "+test=stray",
      "+test=random +seed=1",
      "+test=inclusion",
      "+test=invalidate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/ipb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_promote_fill_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Hardware-based Cache Pollution Filtering Mechanism for Aggressive Prefetches, ICPP 2003, slides 12 and 13"
    ]
  }
}
