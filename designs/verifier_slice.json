{
  "top": "verifier_slice",
  "files": [
    "rtl/salado_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_delay.sv",
    "rtl/round_robin_pick.sv",
    "rtl/msg_buffer.sv",
    "rtl/work_stack.sv",
    "rtl/walker_read_port.sv",
    "rtl/walker_schema.sv",
    "rtl/walker_strings.sv",
    "rtl/walker_vtable.sv",
    "rtl/walker_field_check.sv",
    "rtl/walker_engine.sv",
    "rtl/walker.sv",
    "rtl/slice_ports.sv",
    "rtl/verifier_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "salado_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/small_fifo.sv",
      "rtl/ingress.sv",
      "rtl/dispatch.sv",
      "rtl/schema_ram.sv",
      "rtl/schema_port.sv",
      "rtl/schema_commit.sv",
      "rtl/axil_regs.sv",
      "rtl/verdict_merge.sv",
      "rtl/salado_mv.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/models/ao22_model.sv",
      "tb/models/icg_model.sv",
      "tb/salado_bench_pkg.sv",
      "tb/bench_random.sv",
      "tb/bench_message.sv",
      "tb/case_set.sv",
      "tb/case_loader.sv",
      "tb/message_driver.sv",
      "tb/verdict_scoreboard.sv",
      "tb/axil_master.sv",
      "tb/salado_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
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
  "model": "model/salado_model.py",
  "macros": ["fakeram_256x128", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/verifier_slice.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
