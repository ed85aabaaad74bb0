{
  "top": "hualien_lex",
  "files": [
    "rtl/lex_pkg.sv",
    "rtl/hualien_lex.sv",
    "rtl/lex_bist_collar.sv",
    "rtl/lex_bist_ctrl.sv",
    "rtl/lex_clock_gate.sv",
    "rtl/lex_distributor.sv",
    "rtl/lex_ingress.sv",
    "rtl/lex_lane.sv",
    "rtl/lex_lane_loop.sv",
    "rtl/lex_lane_tokens.sv",
    "rtl/lex_order_queue.sv",
    "rtl/lex_packer.sv",
    "rtl/lex_pipe.sv",
    "rtl/lex_regs.sv",
    "rtl/lex_reorder.sv",
    "rtl/lex_reset_sync.sv",
    "rtl/lex_rr_arbiter.sv",
    "rtl/lex_stack_ram.sv",
    "rtl/lex_sync.sv",
    "rtl/lex_tape_ram.sv",
    "rtl/lex_token_xbar.sv"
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
      "tb/hualien_lex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=bursts +burst_set=burst6",
      "+test=bursts +burst_set=burst8",
      "+test=bursts +burst_set=burst8_128",
      "+test=bursts +burst_set=burst10",
      "+test=bursts +burst_set=burst_mirror",
      "+test=bursts +burst_set=burst_rounds"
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
