{
  "top": "sav_top",
  "files": [
    "rtl/lane/sav_lane_pkg.sv",
    "rtl/common/sav_sram_256x64.sv",
    "rtl/common/sav_clock_gate.sv",
    "rtl/common/sav_sync.sv",
    "rtl/common/sav_reset_sync.sv",
    "rtl/lane/sav_lane_schedule.sv",
    "rtl/lane/sav_lane_classifier.sv",
    "rtl/lane/sav_lane_address.sv",
    "rtl/lane/sav_lane_binding.sv",
    "rtl/lane/sav_lane_pending.sv",
    "rtl/lane/sav_lane_events.sv",
    "rtl/lane/sav_lane_counters.sv",
    "rtl/lane/sav_lane_regs.sv",
    "rtl/lane/sav_lane_verdict.sv",
    "rtl/lane/sav_lane.sv",
    "rtl/top/sav_top_skid_buffer.sv",
    "rtl/top/sav_top_lane_station.sv",
    "rtl/top/sav_top_reg_host.sv",
    "rtl/top/sav_top_reg_core.sv",
    "rtl/top/sav_top_age_sweeper.sv",
    "rtl/top/sav_top_event_merge.sv",
    "rtl/top/sav_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.12, "target_ns": 1.12},
    {"port": "reg_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sav_tb",
    "files": ["tb/sav_ref_model.sv", "tb/sav_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=fill",
      "+test=learn",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min",
      "+test=reset_port",
      "+test=full",
      "+test=aging",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sav_ref_model.sv",
  "macros": ["sav_lane", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": ["constraints/sav_top_func.sdc"]
  },
  "goal": {"figure": "bench_mlookups_per_s", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["A Protocol Processing Accelerator based on Low-Power NAND-type TCAMs, Section II (TCAM fundamentals)"]
  }
}
