{
  "top": "damodar_peg",
  "files": [
    "rtl/peg_pkg.sv",
    "rtl/age_scrub.sv",
    "rtl/candidate_queue.sv",
    "rtl/capture_stage.sv",
    "rtl/clock_mux.sv",
    "rtl/config_decode.sv",
    "rtl/cross_stage.sv",
    "rtl/damodar_peg.sv",
    "rtl/egress_arbiter.sv",
    "rtl/event_merger.sv",
    "rtl/ingress_port.sv",
    "rtl/issue_control.sv",
    "rtl/nbbo_stage.sv",
    "rtl/peg_shard.sv",
    "rtl/reset_sync.sv",
    "rtl/return_link.sv",
    "rtl/slot_evaluator.sv",
    "rtl/spine_stage.sv",
    "rtl/sram_256x128.sv",
    "rtl/symbol_router.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "damodar_peg_tb",
    "files": ["tb/peg_model.sv", "tb/peg_bench.sv", "tb/damodar_peg_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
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
  "macros": ["fakeram_256x128", "peg_shard"],
  "platform": "asap7",
  "flow": {"config": "flow/damodar_peg/config.mk", "sdc": ["constraints/damodar_peg_func.sdc"]},
  "goal": {"figure": "bench_events_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
