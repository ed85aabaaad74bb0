{
  "top": "hualien_lex",
  "files": [
    "build/flow/eco/rtl/lex_pkg.sv",
    "build/flow/eco/rtl/hualien_lex.sv",
    "build/flow/eco/rtl/lex_bist_collar.sv",
    "build/flow/eco/rtl/lex_bist_ctrl.sv",
    "build/flow/eco/rtl/lex_clock_gate.sv",
    "build/flow/eco/rtl/lex_distributor.sv",
    "build/flow/eco/rtl/lex_ingress.sv",
    "build/flow/eco/rtl/lex_lane.sv",
    "build/flow/eco/rtl/lex_lane_loop.sv",
    "build/flow/eco/rtl/lex_lane_tokens.sv",
    "build/flow/eco/rtl/lex_order_queue.sv",
    "build/flow/eco/rtl/lex_packer.sv",
    "build/flow/eco/rtl/lex_pipe.sv",
    "build/flow/eco/rtl/lex_regs.sv",
    "build/flow/eco/rtl/lex_reorder.sv",
    "build/flow/eco/rtl/lex_reset_sync.sv",
    "build/flow/eco/rtl/lex_rr_arbiter.sv",
    "build/flow/eco/rtl/lex_stack_ram.sv",
    "build/flow/eco/rtl/lex_sync.sv",
    "build/flow/eco/rtl/lex_tape_ram.sv",
    "build/flow/eco/rtl/lex_token_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hualien_lex_tb",
    "files": [
      "build/flow/eco/tb/hualien_lex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unpadded",
      "+test=latency",
      "+test=bist",
      "+test=bist +ram_fault=g_lane[5]",
      "+test=bist +ram_fault=u_reorder.g_bank[2].",
      "+test=errors",
      "+test=backpressure",
      "+test=cut",
      "+test=lanes",
      "+test=bist_busy",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lexer.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/hualien_lex_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
