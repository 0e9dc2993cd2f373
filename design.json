{
  "top": "timer_slice",
  "files": [
    "rtl/timer_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/occupancy_array.sv",
    "rtl/wheel_bank.sv",
    "rtl/wheel_crossbar.sv",
    "rtl/handle_table.sv",
    "rtl/arm_ingress.sv",
    "rtl/expiry_scanner.sv",
    "rtl/far_stager.sv",
    "rtl/prefetch_engine.sv",
    "rtl/axi_dma.sv",
    "rtl/csr_lite.sv",
    "rtl/csr_regs.sv",
    "rtl/timer_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lite_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "timer_slice_tb",
    "files": [
      "tb/host_memory.sv",
      "tb/axi_checker.sv",
      "tb/scoreboard.sv",
      "tb/timer_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_slot",
      "+test=resets",
      "+test=far_slow_host",
      "+test=order_rule +case=order_refill",
      "+test=r1_handle_spacing",
      "+test=r2_scan_races,r2_shared_word,held_patch,queue_crowd,queued_batches",
      "+test=r3_far_alias",
      "+test=r5_enable",
      "+test=r6_window_edge",
      "+test=far_rearm,far_crowded,stager_crowd,far_spread",
      "+test=slot_full,slot_keep,scan_behind_cancel,scan_behind_far_arm"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/timer_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
