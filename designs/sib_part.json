{
  "top": "sib_part",
  "files": ["rtl/common/sib_clock_gate.sv", "rtl/common/sib_bank_ram.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_core", "active": "high", "sync": true},
  "bench": {
    "top": "sib_tb",
    "files": ["rtl/common/sib_sync.sv", "rtl/common/sib_reset_sync.sv", "rtl/common/sib_delay_ram.sv",
              "rtl/common/sib_recip_ram.sv", "rtl/top/*.sv", "tb/sib_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload", "+test=map", "+test=delay", "+test=dwell", "+test=saturate", "+test=regs",
                 "+test=readout", "+test=queue", "+test=reset_core", "+test=reset_cfg", "+test=reset_both"]
  },
  "spec": "doc/plan.rst",
  "model": "model/sib_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/sib_part/config.mk", "sdc": ["flow/sdc/sib_part.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
