# Bank partition sib_part
include = "signoff/sib_part.limits.toml"
design = "designs/sib_part.json"

[files]
synth = "build/sib_part/synth.v"
odb = "build/sib_part/final.odb"
gds = "build/sib_part/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sib_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sib_part.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
