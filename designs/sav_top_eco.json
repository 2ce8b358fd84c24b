{
  "top": "sav_top",
  "files": [
    "build/eco/src/rtl/lane/sav_lane_pkg.sv",
    "build/eco/src/rtl/common/sav_sram_256x64.sv",
    "build/eco/src/rtl/common/sav_clock_gate.sv",
    "build/eco/src/rtl/common/sav_sync.sv",
    "build/eco/src/rtl/common/sav_reset_sync.sv",
    "build/eco/src/rtl/lane/sav_lane_schedule.sv",
    "build/eco/src/rtl/lane/sav_lane_classifier.sv",
    "build/eco/src/rtl/lane/sav_lane_address.sv",
    "build/eco/src/rtl/lane/sav_lane_binding.sv",
    "build/eco/src/rtl/lane/sav_lane_pending.sv",
    "build/eco/src/rtl/lane/sav_lane_events.sv",
    "build/eco/src/rtl/lane/sav_lane_counters.sv",
    "build/eco/src/rtl/lane/sav_lane_regs.sv",
    "build/eco/src/rtl/lane/sav_lane_verdict.sv",
    "build/eco/src/rtl/lane/sav_lane.sv",
    "build/eco/src/rtl/top/sav_top_skid_buffer.sv",
    "build/eco/src/rtl/top/sav_top_lane_station.sv",
    "build/eco/src/rtl/top/sav_top_reg_host.sv",
    "build/eco/src/rtl/top/sav_top_reg_core.sv",
    "build/eco/src/rtl/top/sav_top_age_sweeper.sv",
    "build/eco/src/rtl/top/sav_top_event_merge.sv",
    "build/eco/src/rtl/top/sav_top.sv"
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
    "files": ["build/eco/src/tb/sav_ref_model.sv", "build/eco/src/tb/sav_tb.sv"],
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
      "+test=full",
      "+test=aging",
      "+test=registers",
      "+test=duplicate"
    ]
  },
  "spec": "build/eco/src/doc/plan.rst",
  "model": "build/eco/src/tb/sav_ref_model.sv",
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
