{
  "top": "pacer",
  "files": [
    "rtl/pacer_pkg.sv",
    "rtl/pacer_lane_pkg.sv",
    "rtl/pacer.sv",
    "rtl/pacer_csr.sv",
    "rtl/pacer_fifo.sv",
    "rtl/pacer_find_first.sv",
    "rtl/pacer_gap_file.sv",
    "rtl/pacer_lane.sv",
    "rtl/pacer_march.sv",
    "rtl/pacer_merge.sv",
    "rtl/pacer_pace_time.sv",
    "rtl/pacer_recip.sv",
    "rtl/pacer_regfile_128x64.sv",
    "rtl/pacer_regport.sv",
    "rtl/pacer_release_engine.sv",
    "rtl/pacer_reset_sync.sv",
    "rtl/pacer_router.sv",
    "rtl/pacer_slot_alloc.sv",
    "rtl/pacer_sram_256x128.sv",
    "rtl/pacer_sram_256x64.sv",
    "rtl/pacer_sync.sv",
    "rtl/pacer_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pacer_tb",
    "files": [
      "tb/pacer_model.sv",
      "tb/pacer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=pacing",
      "+test=races",
      "+test=capacity",
      "+test=calendar",
      "+test=resets",
      "+test=registers",
      "+test=stall_wrap",
      "+test=merge",
      "+test=boundaries"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pacer_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_case.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
