{
  "top": "rtxq",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_view.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x64.sv",
    "rtl/gf_multiply.sv",
    "rtl/gf_scale.sv",
    "rtl/gf_inverse.sv",
    "rtl/rs_syndrome.sv",
    "rtl/rs_cwbuf.sv",
    "rtl/rs_keyeq.sv",
    "rtl/rs_chien.sv",
    "rtl/rs_decoder.sv",
    "rtl/dtu_checker.sv",
    "rtl/time_base.sv",
    "rtl/slot_table.sv",
    "rtl/head_ctrl.sv",
    "rtl/req_gen.sv",
    "rtl/rob_write.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_read.sv",
    "rtl/rtxq_queue.sv",
    "rtl/core_cfg.sv",
    "rtl/stat_counters.sv",
    "rtl/apb_regs.sv",
    "rtl/rtxq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "rtxq_tb",
    "files": [
      "tb/rtxq_tb_pkg.sv",
      "tb/rtxq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=duplicates",
      "+test=retransmit",
      "+test=retransmit +seed=2",
      "+test=decoder",
      "+test=sync",
      "+test=stall",
      "+test=quiet",
      "+test=apb",
      "+test=resets +seed=1",
      "+test=reset_sweep",
      "+test=replay"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rtxq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FIFOs and Ready/Valid Handshakes",
      "ID-Aware FIFO Design: ID Presence, Duplicates and Per-ID Counts (FIFO Series, Part 19)"
    ]
  }
}
