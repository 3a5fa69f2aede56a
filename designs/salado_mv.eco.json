{
  "top": "salado_mv",
  "files": [
    "build/eco/src/rtl/salado_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_delay.sv",
    "build/eco/src/rtl/round_robin_pick.sv",
    "build/eco/src/rtl/msg_buffer.sv",
    "build/eco/src/rtl/work_stack.sv",
    "build/eco/src/rtl/walker_read_port.sv",
    "build/eco/src/rtl/walker_schema.sv",
    "build/eco/src/rtl/walker_strings.sv",
    "build/eco/src/rtl/walker_vtable.sv",
    "build/eco/src/rtl/walker_field_check.sv",
    "build/eco/src/rtl/walker_engine.sv",
    "build/eco/src/rtl/walker.sv",
    "build/eco/src/rtl/slice_ports.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/small_fifo.sv",
    "build/eco/src/rtl/ingress.sv",
    "build/eco/src/rtl/dispatch.sv",
    "build/eco/src/rtl/schema_ram.sv",
    "build/eco/src/rtl/schema_port.sv",
    "build/eco/src/rtl/schema_commit.sv",
    "build/eco/src/rtl/axil_regs.sv",
    "build/eco/src/rtl/verdict_merge.sv",
    "build/eco/src/rtl/verifier_slice.sv",
    "build/eco/src/rtl/salado_mv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "salado_tb",
    "files": [
      "build/eco/src/tb/models/fakeram_256x128.sv",
      "build/eco/src/tb/models/fakeram_256x64.sv",
      "build/eco/src/tb/models/fakeram_32x46.sv",
      "build/eco/src/tb/models/ao22_model.sv",
      "build/eco/src/tb/models/icg_model.sv",
      "build/eco/src/tb/salado_bench_pkg.sv",
      "build/eco/src/tb/bench_random.sv",
      "build/eco/src/tb/bench_message.sv",
      "build/eco/src/tb/case_set.sv",
      "build/eco/src/tb/case_loader.sv",
      "build/eco/src/tb/message_driver.sv",
      "build/eco/src/tb/verdict_scoreboard.sv",
      "build/eco/src/tb/axil_master.sv",
      "build/eco/src/tb/salado_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=workload",
      "+test=backpressure +seed=4",
      "+test=schema_live +seed=5",
      "+test=commit_reset",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=response_reset",
      "+test=limits",
      "+test=walk +watchdog=1000000 +walk_cycles_max=234762"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/salado_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram_32x46",
    "verifier_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/salado_mv.eco.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_message",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
