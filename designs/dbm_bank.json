{
  "top": "dbm_bank",
  "files": [
    "rtl/dbm_pkg.sv",
    "rtl/dbm_bank.sv",
    "rtl/dbm_bank_alloc.sv",
    "rtl/dbm_bank_link.sv",
    "rtl/dbm_bank_quarter.sv",
    "rtl/dbm_bank_rewrite.sv",
    "rtl/dbm_bank_wbuf.sv",
    "rtl/dbm_sram_256x128.sv",
    "rtl/dbm_rf_64x64.sv",
    "rtl/dbm_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbm_tb",
    "files": [
      "rtl/dbm_admission.sv",
      "rtl/dbm_ahb_slave.sv",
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
      "rtl/dbm_steer.sv",
      "rtl/dbm_sync.sv",
      "rtl/dbm_top.sv",
      "rtl/dbm_trim.sv",
      "rtl/dbm_wr_track.sv",
      "tb/dbm_tb_pkg.sv",
      "build/bench/dbm_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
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
      "+test=regs"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dbm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dbm_bank/config.mk",
    "sdc": [
      "constraints/dbm_bank_func.sdc",
      "constraints/dbm_bank_shift.sdc"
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
