{
  "top": "sib_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/part/*.sv",
    "rtl/top/sib_bridge_cfg.sv",
    "rtl/top/sib_bridge_core.sv",
    "rtl/top/sib_counter.sv",
    "rtl/top/sib_crossbar.sv",
    "rtl/top/sib_integrator.sv",
    "rtl/top/sib_lane_delay.sv",
    "rtl/top/sib_pixel_map.sv",
    "rtl/top/sib_pixel_scale.sv",
    "rtl/top/sib_readout_sequencer.sv",
    "rtl/top/sib_return_channel.sv",
    "rtl_c/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sib_tb",
    "files": [
      "tb/sib_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=map",
      "+test=delay",
      "+test=dwell",
      "+test=saturate",
      "+test=regs",
      "+test=readout",
      "+test=queue",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=nodata"
    ],
    "defines": [
      "SIB_STEPPING_C"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sib_model.py",
  "macros": [
    "sib_part",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sib_top/config.mk",
    "sdc": [
      "flow/sdc/sib_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
