{
  "top": "piave_sync",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x32.sv",
    "rtl/input_stage.sv",
    "rtl/carrier_nco.sv",
    "rtl/sine_table.sv",
    "rtl/derotator.sv",
    "rtl/pilot_loop.sv",
    "rtl/timing_nco.sv",
    "rtl/farrow_interp.sv",
    "rtl/timing_loop.sv",
    "rtl/seg_sync.sv",
    "rtl/field_sync.sv",
    "rtl/ntsc_comb.sv",
    "rtl/seg_delay.sv",
    "rtl/cfg_port.sv",
    "rtl/core_regs.sv",
    "rtl/piave_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "piave_sync_tb",
    "files": [
      "model/piave_sync_model.sv",
      "tb/piave_sync_source_pkg.sv",
      "tb/piave_sync_reg_driver.sv",
      "tb/piave_sync_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=cfg_reset_write",
      "+test=reset_access",
      "+test=overrun",
      "+test=comb_switch",
      "+test=relock",
      "+test=collisions",
      "+test=registers",
      "+test=workload +seed=2",
      "+test=relock +seed=7",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/piave_sync_model.sv",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stages.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
