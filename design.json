{
  "top": "kanpur_sf",
  "files": [
    "rtl/sf_sync.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_clock_mux.sv",
    "rtl/sf_pad_in.sv",
    "rtl/sf_pad_out.sv",
    "rtl/sf_pad_vdd.sv",
    "rtl/sf_pad_vss.sv",
    "rtl/sf_pad_iovdd.sv",
    "rtl/sf_pad_iovss.sv",
    "rtl/sf_sram_256x48.sv",
    "rtl/sf_sram_256x32.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_merge.sv",
    "rtl/sf_recover.sv",
    "rtl/sf_scrub.sv",
    "rtl/sf_lookup.sv",
    "rtl/sf_async_fifo.sv",
    "rtl/sf_bus_rx.sv",
    "rtl/sf_spi_shift.sv",
    "rtl/sf_regs.sv",
    "rtl/sf_spi.sv",
    "rtl/sf_test_ctrl.sv",
    "rtl/sf_mbist.sv",
    "rtl/sf_core.sv",
    "rtl/kanpur_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "bus_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kanpur_sf_tb",
    "files": [
      "tb/sf_reference.sv",
      "tb/kanpur_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=protocol",
      "+test=recovery",
      "+test=resets",
      "+test=registers",
      "+test=bist",
      "+test=phases",
      "+test=directed",
      "+test=errorlog",
      "+test=filterreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sf_reference.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kanpur_sf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snoops_per_bus_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
