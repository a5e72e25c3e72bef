{
  "top": "newent_dmx",
  "files": [
    "rtl/dmx_pkg.sv",
    "rtl/dmx_sync.sv",
    "rtl/dmx_reset_sync.sv",
    "rtl/dmx_clock_gate.sv",
    "rtl/dmx_hist_ram.sv",
    "rtl/dmx_coef_ram.sv",
    "rtl/dmx_lane.sv",
    "rtl/dmx_rescale.sv",
    "rtl/dmx_shift.sv",
    "rtl/dmx_idft6.sv",
    "rtl/dmx_e1_seq.sv",
    "rtl/dmx_idft4.sv",
    "rtl/dmx_e1.sv",
    "rtl/dmx_e4.sv",
    "rtl/dmx_capture.sv",
    "rtl/dmx_select.sv",
    "rtl/dmx_regport.sv",
    "rtl/dmx_density.sv",
    "rtl/dmx_regs.sv",
    "rtl/dmx_bist.sv",
    "rtl/newent_dmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "newent_dmx_tb",
    "files": [
      "tb/newent_dmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=tones",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=saturate",
      "+test=framing",
      "+test=pending",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmx_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/newent_dmx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_carrier_sample",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Bit-level design of an on-board multicarrier demultiplexer"
    ]
  }
}