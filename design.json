{
  "top": "tours_ipb",
  "files": [
    "rtl/ipb_sync.sv",
    "rtl/ipb_reset_sync.sv",
    "rtl/ipb_clock_gate.sv",
    "rtl/ipb_sram_data.sv",
    "rtl/ipb_sram_tag.sv",
    "rtl/ipb_sram_filter.sv",
    "rtl/ipb_apb_regs.sv",
    "rtl/ipb_cand_pipe.sv",
    "rtl/ipb_casc_queue.sv",
    "rtl/ipb_cfg_cdc.sv",
    "rtl/ipb_core.sv",
    "rtl/ipb_counters.sv",
    "rtl/ipb_data_array.sv",
    "rtl/ipb_demand.sv",
    "rtl/ipb_fill_pipe.sv",
    "rtl/ipb_filter.sv",
    "rtl/ipb_in_reg.sv",
    "rtl/ipb_invalidate.sv",
    "rtl/ipb_opt.sv",
    "rtl/ipb_prom_queue.sv",
    "rtl/ipb_tag_array.sv",
    "rtl/tours_ipb.sv"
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
      "model/ipb_model_pkg.sv",
      "tb/tours_ipb_tb.sv"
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
  "model": "model/ipb_model_pkg.sv",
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
