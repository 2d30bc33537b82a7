#!/usr/bin/env bash
# Writes tests/cases/part0_workload.hex: the inputs of partition 0 in the system testbench's workload run,
# one word a cycle from the first cycle with ready high, for the partition bench's workload run.
# Builds tests/replay/capture_part0.sv around tb/sib_tb.sv and the RTL with Verilator, runs +test=workload at
# the core clock's period (kit cells from tests/replay/kit_cells.sv), and packs the capture with tests/replay/pack_part0_workload.py.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/replay
threads=${THREADS:-4}
mkdir -p "$out"
rm -f "$out/part0_capture.txt"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module capture_part0 -j "$threads" \
    --Mdir "$out/obj" -o capture_part0 \
    rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv models/*.v tests/replay/kit_cells.sv tb/sib_tb.sv tests/replay/capture_part0.sv \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "replay: the capture did not build"; exit 1; }
"$out/obj/capture_part0" +test=workload +period_ns=0.952 >"$out/run.log" 2>&1 \
    || { tail -20 "$out/run.log"; echo "replay: the capture run failed"; exit 1; }
grep -q "^BENCH PASS" "$out/run.log" || { tail -20 "$out/run.log"; echo "replay: the workload run did not pass"; exit 1; }
python3 tests/replay/pack_part0_workload.py "$out/part0_capture.txt" tests/cases/part0_workload.hex
