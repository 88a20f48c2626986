{
  "top": "fmm_engine",
  "files": [
    "rtl/fmm_constants_pkg.sv",
    "rtl/fmm_sync.sv",
    "rtl/fmm_reset_sync.sv",
    "rtl/fmm_clock_gate.sv",
    "rtl/fmm_sram_256x64.sv",
    "rtl/fmm_sram_256x128.sv",
    "rtl/fmm_setup.sv",
    "rtl/fmm_factor.sv",
    "rtl/fmm_recurrence.sv",
    "rtl/fmm_mac.sv",
    "rtl/fmm_bank_ctrl.sv",
    "rtl/fmm_lane.sv",
    "rtl/fmm_front_end.sv",
    "rtl/fmm_pot_merge.sv",
    "rtl/fmm_done_merge.sv",
    "rtl/fmm_exp_port.sv",
    "rtl/fmm_tbus.sv",
    "rtl/fmm_regs.sv",
    "rtl/fmm_config_cdc.sv",
    "rtl/fmm_status_cdc.sv",
    "rtl/fmm_counters.sv",
    "rtl/fmm_core_control.sv",
    "rtl/fmm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fabric",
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
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fmm_engine_tb",
    "files": [
      "tb/fmm_reference_pkg.sv",
      "tb/fmm_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pairs",
      "+test=expansion",
      "+test=backpressure",
      "+test=corners",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=config",
      "+test=registers",
      "+test=p2m_gap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fmm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_p2m_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}