{
  "top": "pi0_rejector",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/cluster_fifo.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/carry_save_tree.sv",
    "rtl/class_tree.sv",
    "rtl/normalizer.sv",
    "rtl/hyp_lane.sv",
    "rtl/residual_compare.sv",
    "rtl/min_track.sv",
    "rtl/min_tree.sv",
    "rtl/decision.sv",
    "rtl/pi0_rejector.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_reg", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pi0_rejector_tb",
    "files": ["tb/pi0_rejector_bench_pkg.sv", "tb/pi0_rejector_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst_empty",
      "+test=long_burst",
      "+test=turnaround",
      "+test=dec_backpressure",
      "+test=regmap",
      "+test=tpl_stream",
      "+test=ties",
      "+test=physics_edges",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
