{
  "top": "nanay_srch",
  "files": [
    "rtl/common/nanay_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_wrap_512x64.sv",
    "rtl/common/sram_wrap_256x32.sv",
    "rtl/common/sram_wrap_64x64.sv",
    "rtl/common/mbist_march.sv",
    "rtl/common/mbist_engine.sv",
    "rtl/slice/correlator_lane.sv",
    "rtl/slice/slice_input.sv",
    "rtl/slice/energy_unit.sv",
    "rtl/slice/result_link.sv",
    "rtl/slice/srch_slice.sv",
    "rtl/top/sample_buffer.sv",
    "rtl/top/grant_arbiter.sv",
    "rtl/top/result_merge.sv",
    "rtl/top/finger_datapath.sv",
    "rtl/top/peak_sorter.sv",
    "rtl/top/drc_estimator.sv",
    "rtl/top/drc_relay.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/config_regs.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/top_mbist.sv",
    "rtl/top/nanay_srch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.477,
      "target_ns": 8.477
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nanay_srch_tb",
    "files": [
      "tb/srch_bench_pkg.sv",
      "tb/pilot_source.sv",
      "tb/ring_master.sv",
      "tb/jtag_driver.sv",
      "tb/srch_reference.sv",
      "tb/nanay_srch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets+ringfirst+ringcorereset",
      "+test=mbist",
      "+test=backpressure+oldhalf+oldhalfnear",
      "+test=airrate+reloadout",
      "+test=overflow+lanes",
      "+test=walsh+baseahead",
      "+test=mbistsearch+mbisttrack",
      "+test=pnzero+longwindow",
      "+test=replan+fingerreplan+evdoreplan",
      "+test=replanreload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nanay_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "srch_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nanay_srch/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dwell_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
