{
  "top": "ic_regen",
  "files": [
    "rtl/common/ic_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/ring_regs.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/regen/bank_arbiter.sv",
    "rtl/regen/chip_accum.sv",
    "rtl/regen/code_gen.sv",
    "rtl/regen/finger_mac.sv",
    "rtl/regen/ic_regen.sv",
    "rtl/regen/job_rx.sv",
    "rtl/regen/regen_queue.sv",
    "rtl/regen/regen_regs.sv",
    "rtl/regen/slot_engine.sv",
    "rtl/regen/soft_combiner.sv",
    "rtl/regen/symbol_fetch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 34.722,
      "target_ns": 34.722
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ic_top_tb",
    "files": [
      "rtl/common/sram_2p_512x32.sv",
      "rtl/top/align_buf.sv",
      "rtl/top/ant_pipe.sv",
      "rtl/top/cancel_sched.sv",
      "rtl/top/chip_timer.sv",
      "rtl/top/est_route.sv",
      "rtl/top/ic_top.sv",
      "rtl/top/job_queue.sv",
      "rtl/top/link_rx.sv",
      "rtl/top/pulse_filter.sv",
      "rtl/top/residual_sub.sv",
      "rtl/top/stream_sum.sv",
      "rtl/top/top_regs.sv",
      "tb/ic_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_regen0",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=messages",
      "+test=stale_write",
      "+test=queue",
      "+test=late",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_refused",
      "+test=min_resets",
      "+test=slot_update"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ic_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ic_regen.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_combine_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
