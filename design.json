{
  "top": "vlsu",
  "files": [
    "rtl/vlsu_pkg.sv",
    "rtl/vlsu_sync.sv",
    "rtl/vlsu_reset_sync.sv",
    "rtl/vlsu_clock_gate.sv",
    "rtl/vlsu_sram_sdb.sv",
    "rtl/vlsu_sram_xp.sv",
    "rtl/vlsu_ahb.sv",
    "rtl/vlsu_csr.sv",
    "rtl/vlsu_lsq.sv",
    "rtl/vlsu_agen.sv",
    "rtl/vlsu_load.sv",
    "rtl/vlsu_xpose.sv",
    "rtl/vlsu_wb.sv",
    "rtl/vlsu_sdb.sv",
    "rtl/vlsu_drain.sv",
    "rtl/vlsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "vlsu_tb",
    "files": [
      "tb/vlsu_tb_pkg.sv",
      "tb/vlsu_ref_model.sv",
      "tb/vlsu_cache_model.sv",
      "tb/vlsu_regfile_model.sv",
      "tb/vlsu_issue_driver.sv",
      "tb/vlsu_ahb_master.sv",
      "tb/vlsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=kinds",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=54",
      "+test=random +seed=233",
      "+test=order",
      "+test=segment,segment_mix",
      "+test=reset_core,ctrl_reset",
      "+test=ahb,reset_ahb,ahb_cut",
      "+test=wake,review_1,review_2,review_3,review_4,review_5,review_6,review_7,review_8,review_9,review_10,review_11,wake_burst",
      "+test=corners,segment_rate"
    ],
    "seconds": 10
  },
  "spec": "doc/specification.rst",
  "model": "tb/vlsu_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vlsu_func.sdc"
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
