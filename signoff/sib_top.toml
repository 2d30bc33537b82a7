# Top level sib_top
include = "signoff/sib_top.limits.toml"
design = "design.json"

[files]
synth = "build/sib_top/synth.v"
odb = "build/sib_top/final.odb"
gds = "build/sib_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sib_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sib_top.sdc"]

[[macro]]
name = "sib_part"
lef = "build/sib_part/views/sib_part.lef"
gds = "build/sib_part/final.gds"
lib = { slow = "build/sib_part/views/sib_part_slow.lib", typical = "build/sib_part/views/sib_part_typical.lib", fast = "build/sib_part/views/sib_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow"
