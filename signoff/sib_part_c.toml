# Bank partition sib_part, C stepping: spare cells on a copy of the B stepping's routed database. The partition's
# RTL is unchanged in C, so its synthesis is the A stepping's, and the B stepping's values hold (SIB_STEPPING=B).
include = "signoff/sib_part.limits.toml"
design = "designs/sib_part.json"

[vars]
part_views = "build/flow/sib_part"
part_views_b = "build/flow/sib_part_b"
part_views_c = "build/flow/sib_part_c"

[files]
synth = "$part_views/orfs/results/asap7/sib_part/base/1_2_yosys.v"
odb = "$part_views_c/6_final.odb"
gds = "$part_views_c/6_final.gds"

# Macros are held to the start database by scripts/check_frozen_macros.tcl, since keep has no entry for them.
# The ECO starts from the B stepping's routed database before fill, and the final stage fills again around the spares.
[frozen]
start = "$part_views_b/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["FILLER*", "spare_*"]
reason = "C adds spare cells and repairs only: tree, ports, pins, outline and every placed cell of the B stepping stay. Filler cells (FILLER*) are physical only and are placed again around the new cells; the spare cells (spare_*) are unconnected gates and flops with tied inputs, which no logic reads"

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

# The system testbench on the C stepping's RTL, with the partition at dut.u_part0 among the whole top's RTL
[[extra_bench]]
top = "sib_tb"
files = ["rtl/common/sib_sync.sv", "rtl/common/sib_reset_sync.sv", "rtl/common/sib_delay_ram.sv",
         "rtl/common/sib_recip_ram.sv", "rtl/top/sib_bridge_cfg.sv", "rtl/top/sib_bridge_core.sv",
         "rtl/top/sib_counter.sv", "rtl/top/sib_crossbar.sv", "rtl/top/sib_integrator.sv", "rtl/top/sib_lane_delay.sv",
         "rtl/top/sib_pixel_map.sv", "rtl/top/sib_pixel_scale.sv", "rtl/top/sib_readout_sequencer.sv",
         "rtl/top/sib_return_channel.sv", "rtl_c/*.sv", "tb/sib_tb.sv"]
defines = ["SIB_STEPPING_C"]
plusargs = ["+test=workload", "+test=map", "+test=delay", "+test=dwell", "+test=saturate", "+test=regs",
            "+test=readout", "+test=queue", "+test=reset_core", "+test=reset_cfg", "+test=reset_both", "+test=nodata"]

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
