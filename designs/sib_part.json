{
  "top": "sib_part",
  "files": ["rtl/common/sib_clock_gate.sv", "rtl/common/sib_bank_ram.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "rst_core", "active": "high", "sync": true},
  "bench": {
    "top": "sib_part_tb",
    "files": ["tb/sib_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=basic", "+test=merge", "+test=full", "+test=saturate", "+test=youngest",
                 "+test=readout", "+test=reset", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/sib_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/sib_part/config.mk", "sdc": ["flow/sdc/sib_part.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
