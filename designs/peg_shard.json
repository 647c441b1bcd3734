{
  "top": "peg_shard",
  "files": [
    "rtl/peg_pkg.sv",
    "rtl/age_scrub.sv",
    "rtl/candidate_queue.sv",
    "rtl/capture_stage.sv",
    "rtl/cross_stage.sv",
    "rtl/event_merger.sv",
    "rtl/issue_control.sv",
    "rtl/nbbo_stage.sv",
    "rtl/peg_shard.sv",
    "rtl/slot_evaluator.sv",
    "rtl/sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "damodar_peg_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/config_decode.sv",
      "rtl/damodar_peg.sv",
      "rtl/egress_arbiter.sv",
      "rtl/ingress_port.sv",
      "rtl/reset_sync.sv",
      "rtl/return_link.sv",
      "rtl/spine_stage.sv",
      "rtl/symbol_router.sv",
      "tb/peg_model.sv",
      "tb/peg_bench.sv",
      "tb/damodar_peg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "instance": "dut.u_shard_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=function",
      "+test=expiry",
      "+test=backpressure",
      "+test=bursts",
      "+test=config,tick_boundary,tick_stall",
      "+test=reset,reset_phase",
      "+test=scrub",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/peg_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/peg_shard/config.mk", "sdc": ["constraints/peg_shard_func.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
