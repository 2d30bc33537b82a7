#!/bin/bash
# Four-state reset check of sib_top in Icarus: both resets from an all-unknown
# start, then no control output may be unknown.  An optional argument names
# another tree with rtl/ and models/ to check in place of this one.
set -u

here=$(cd "$(dirname "$0")/.." && pwd)
design=${1:-$here}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The kit's cell models are four-state, so they stand in for the two cells
# that the RTL instantiates.  Icarus only warns that it skips their timing.
if ! iverilog -g2012 -s sib_reset_x_tb -o "$work/reset_x.vvp" \
    "$design"/models/*.v "$design"/rtl/common/*.sv "$design"/rtl/part/*.sv "$design"/rtl/top/*.sv \
    "$cells" "$here/tb/sib_reset_x_tb.sv" > "$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log"
  echo "reset_x_check: the design does not compile in Icarus"
  exit 1
fi

vvp -n "$work/reset_x.vvp" | tee "$work/run.log"
grep -q "^RESET X CHECK PASS" "$work/run.log"
