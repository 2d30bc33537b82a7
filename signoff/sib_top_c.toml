# Top level sib_top, C stepping: the NODATA register and spare cells as a functional ECO on a copy of the B stepping's
# routed database, over the C stepping's partitions. C keeps the B stepping's values (SIB_STEPPING=B).
include = ["signoff/sib_top.limits.toml", "signoff/sib_top_power.toml"]
design = "designs/sib_top_c.json"

[vars]
top_build_b = "build/flow/sib_top_b"
part_views_c = "build/flow/sib_part_c"
top_build_c = "build/flow/sib_top_c"

# The ECO netlist is proved against the synthesis of the C RTL, which the ECO stage runs.
[files]
synth = "$top_build_c/orfs/results/asap7/sib_top/base/1_2_yosys.v"
odb = "$top_build_c/6_final.odb"
gds = "$top_build_c/6_final.gds"

# Macros and partitions are held to the start database by scripts/check_frozen_macros.tcl, since keep has no entry
# for them.
[frozen]
start = "$top_build_b/6_final.odb"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["FILLER*", "spare_*", "u_normalizer.nodata*", "u_normalizer.request_nodata*", "u_registers.table_nodata*"]
reason = "C adds the NODATA register, its select bit and the pixel terms, spare cells and repairs; no cell of the B stepping moves. Its new flops (u_normalizer.nodata, u_normalizer.request_nodata, u_normalizer.request_nodata_write, u_registers.table_nodata) are new sinks of the ungated clk_core tree. Filler cells (FILLER*) are physical only and are placed again around the new cells; the spare cells (spare_*) are unconnected gates and flops with tied inputs"

# Both modes read the B stepping's 10 ps hold uncertainty and 110 ps transition limit from the SDC.
[[mode]]
name = "func"
sdc = ["flow/sdc/sib_top.sdc"]
vars = { SIB_STEPPING = "B" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/sib_top.sdc"]
vars = { SIB_STEPPING = "B" }

# B stepping's hold uncertainty
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# The partitions of the C stepping, whose run under build/signoff/sib_part_c must pass
[[macro]]
name = "sib_part"
lef = "$part_views_c/sib_part.lef"
gds = "$part_views_c/6_final.gds"
lib = { slow = "$part_views_c/sib_part_slow.lib", typical = "$part_views_c/sib_part_typical.lib", fast = "$part_views_c/sib_part_fast.lib" }
report = "build/signoff/sib_part_c/report.json"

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

# Byte address
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "cfg_addr is the byte address of a 32-bit register, so its two low bits are ignored, as the interface specification states"

# Register port bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_cfg.request_level", "u_bridge_core.ack_level"]
reason = "four-phase request and acknowledge levels, each held until the other side's answer is seen, through sib_sync's two flops"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_reset_crossing", "core_reset_crossing"]
reason = "each domain's synchronized reset, sent from a register of its own clock to the bridge's other side through sib_sync's two flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_cfg.request_write", "u_bridge_cfg.request_address", "u_bridge_cfg.request_write_data"]
reason = "request fields, which the master holds from cfg_req high until cfg_ack high. u_bridge_core takes them into its access registers only under capture, which follows from the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data"]
reason = "read data, held from the access until the next one starts. cfg_rdata takes it only once the synchronized acknowledge level is seen"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
modes = ["func"]
reason = "asynchronous reset pin, asserted into both flops of sib_reset_sync and released through them on clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset_sync.u_first", "u_cfg_reset_sync.u_second"]
modes = ["func"]
reason = "asynchronous reset pin, asserted into both flops of sib_reset_sync and released through them on clk_cfg"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode holds both synchronized resets inactive in the shift mode, so the reset pins are held high there and reach no shifted logic"

# Scan outputs in functional mode, which the specification leaves open
[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 0.100]

# Functional ports in shift mode keep their functional budgets
[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
load_ff = 4.0

[[timing.port]]
name = "pix_*"
modes = ["shift"]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.430]

# Clocks, resets and test controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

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
