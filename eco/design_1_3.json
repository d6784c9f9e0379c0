{
  "top": "kanpur_sf",
  "files": [
    "build/eco2/src/rtl/sf_sync.sv",
    "build/eco2/src/rtl/sf_clock_gate.sv",
    "build/eco2/src/rtl/sf_clock_mux.sv",
    "build/eco2/src/rtl/sf_pad_in.sv",
    "build/eco2/src/rtl/sf_pad_out.sv",
    "build/eco2/src/rtl/sf_pad_vdd.sv",
    "build/eco2/src/rtl/sf_pad_vss.sv",
    "build/eco2/src/rtl/sf_pad_iovdd.sv",
    "build/eco2/src/rtl/sf_pad_iovss.sv",
    "build/eco2/src/rtl/sf_sram_256x48.sv",
    "build/eco2/src/rtl/sf_sram_256x32.sv",
    "build/eco2/src/rtl/sf_bank.sv",
    "build/eco2/src/rtl/sf_merge.sv",
    "build/eco2/src/rtl/sf_recover.sv",
    "build/eco2/src/rtl/sf_scrub.sv",
    "build/eco2/src/rtl/sf_lookup.sv",
    "build/eco2/src/rtl/sf_async_fifo.sv",
    "build/eco2/src/rtl/sf_bus_rx.sv",
    "build/eco2/src/rtl/sf_spi_shift.sv",
    "build/eco2/src/rtl/sf_regs.sv",
    "build/eco2/src/rtl/sf_spi.sv",
    "build/eco2/src/rtl/sf_test_ctrl.sv",
    "build/eco2/src/rtl/sf_mbist.sv",
    "build/eco2/src/rtl/sf_core.sv",
    "build/eco2/src/rtl/kanpur_sf.sv"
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
      "build/eco2/src/tb/sf_reference.sv",
      "build/eco2/src/tb/kanpur_sf_tb.sv"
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
      "+test=errorlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/tb/sf_reference.sv",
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
