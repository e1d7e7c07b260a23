{
  "top": "srch_slice",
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
    "rtl/slice/srch_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.477,
      "target_ns": 8.477
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nanay_srch_tb",
    "files": [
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
      "rtl/top/nanay_srch.sv",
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
    "instance": "dut.u_slice3",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=mbist",
      "+test=backpressure",
      "+test=airrate",
      "+test=overflow",
      "+test=walsh",
      "+test=lanes",
      "+test=mbistsearch",
      "+test=longwindow"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nanay_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srch_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
