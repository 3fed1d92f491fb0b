{
  "top": "lfe",
  "files": [
    "rtl/lfe_clock_gate.sv",
    "rtl/lfe_sync.sv",
    "rtl/lfe_reset_sync.sv",
    "rtl/lfe_sram_512x32.sv",
    "rtl/lfe_hash.sv",
    "rtl/lfe_intake.sv",
    "rtl/lfe_context.sv",
    "rtl/lfe_mac_table.sv",
    "rtl/lfe_cam.sv",
    "rtl/lfe_lookup.sv",
    "rtl/lfe_learn_queue.sv",
    "rtl/lfe_learn.sv",
    "rtl/lfe_decision.sv",
    "rtl/lfe_result_fifo.sv",
    "rtl/lfe_apb.sv",
    "rtl/lfe_regs.sv",
    "rtl/lfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.8,
      "target_ns": 12.8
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
    "top": "lfe_tb",
    "files": [
      "tb/lfe_model.sv",
      "tb/lfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=learning",
      "+test=cam_overflow",
      "+test=commands",
      "+test=sweep_load",
      "+test=context_checks",
      "+test=resets",
      "+test=backpressure",
      "+test=forwarding",
      "+test=collisions",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lfe_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
