{
  "top": "dbm_top",
  "files": [
    "rtl/dbm_pkg.sv",
    "rtl/dbm_admission.sv",
    "rtl/dbm_ahb_slave.sv",
    "rtl/dbm_bank.sv",
    "rtl/dbm_bank_alloc.sv",
    "rtl/dbm_bank_link.sv",
    "rtl/dbm_bank_quarter.sv",
    "rtl/dbm_bank_rewrite.sv",
    "rtl/dbm_bank_wbuf.sv",
    "rtl/dbm_clock_gate.sv",
    "rtl/dbm_deq.sv",
    "rtl/dbm_egress.sv",
    "rtl/dbm_egress_half.sv",
    "rtl/dbm_ingress.sv",
    "rtl/dbm_ingress_port.sv",
    "rtl/dbm_qmgr.sv",
    "rtl/dbm_qmgr_fetch.sv",
    "rtl/dbm_qmgr_queue.sv",
    "rtl/dbm_rd_arb.sv",
    "rtl/dbm_read.sv",
    "rtl/dbm_reg_file.sv",
    "rtl/dbm_regs.sv",
    "rtl/dbm_reset_sync.sv",
    "rtl/dbm_rf_128x64.sv",
    "rtl/dbm_rf_64x64.sv",
    "rtl/dbm_sram_256x128.sv",
    "rtl/dbm_steer.sv",
    "rtl/dbm_sync.sv",
    "rtl/dbm_top.sv",
    "rtl/dbm_trim.sv",
    "rtl/dbm_wr_stage.sv",
    "rtl/dbm_wr_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
    "top": "dbm_tb",
    "files": [
      "tb/dbm_tb_pkg.sv",
      "build/bench/dbm_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=mixed",
      "+test=lossless",
      "+test=lossy",
      "+test=trim",
      "+test=conflict",
      "+test=queue",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=clear"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbm_model.py",
  "macros": [
    "dbm_bank",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbm_top/config.mk",
    "sdc": [
      "constraints/dbm_top_func.sdc",
      "constraints/dbm_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "writes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
