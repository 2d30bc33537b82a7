# Bank partition sib_part, B stepping: the post-route ECO on the A stepping's routed database
include = "signoff/sib_part.limits.toml"
design = "designs/sib_part.json"

[vars]
part_views = "build/flow/sib_part"
part_views_b = "build/flow/sib_part_b"

# The RTL is the A stepping's, so the ECO netlist is proved against the A synthesis.
[files]
synth = "$part_views/orfs/results/asap7/sib_part/base/1_2_yosys.v"
odb = "$part_views_b/6_final.odb"
gds = "$part_views_b/6_final.gds"

# Macros are held to the start database by scripts/check_frozen_macros.tcl, since keep has no entry for them.
[frozen]
start = "$part_views/5_2_route.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the B stepping only adds, resizes and swaps cells for hold and transition, so the tree, ports, pins and outline stay as the A stepping routed them"

# Both modes read the B stepping's 10 ps hold uncertainty and 110 ps transition limit from the SDC.
[[mode]]
name = "func"
sdc = ["flow/sdc/sib_part.sdc"]
vars = { SIB_STEPPING = "B" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/sib_part.sdc"]
vars = { SIB_STEPPING = "B" }

# B stepping's hold uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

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

# ECO size: at most 4% of the standard cells moved, the rest recorded
[[goal]]
figure = "moved_cells_pct"
value = "100 * cells_moved / placed_cells"
max = 4.0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
