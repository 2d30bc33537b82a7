# Bank partition sib_part
include = "signoff/sib_part.limits.toml"
design = "designs/sib_part.json"

[vars]
part_views = "build/flow/sib_part"

[files]
synth = "$part_views/orfs/results/asap7/sib_part/base/1_2_yosys.v"
odb = "$part_views/6_final.odb"
gds = "$part_views/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sib_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sib_part.sdc"]

# The partition's own budgets leave 55% of the period outside it on each side
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5236]
output_ns = [0.0, 0.5236]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# Macros of the rest of the top, which the bench builds around the partition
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

# The system testbench, with the partition at dut.u_part0 among the whole top's RTL
[[extra_bench]]
top = "sib_tb"
files = ["rtl/common/sib_sync.sv", "rtl/common/sib_reset_sync.sv", "rtl/common/sib_delay_ram.sv",
         "rtl/common/sib_recip_ram.sv", "rtl/top/*.sv", "tb/sib_tb.sv"]
plusargs = ["+test=workload", "+test=map", "+test=delay", "+test=dwell", "+test=saturate", "+test=regs",
            "+test=readout", "+test=queue", "+test=reset_core", "+test=reset_cfg", "+test=reset_both"]