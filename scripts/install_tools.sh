#!/usr/bin/env bash
# Installs what the checks need and stops if a machine tool is missing
set -euo pipefail

missing=0
for tool in signoff yosys openroad sta verilator iverilog klayout python3 make; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "install_tools: $tool is not on this machine"
        missing=1
    fi
done
if [ "$missing" -ne 0 ]; then
    exit 1
fi

if ! python3 -c "import numpy" 2>/dev/null; then
    python3 -m pip install --quiet numpy
fi
if [ ! -d /opt/orfs/flow/platforms/asap7 ]; then
    echo "install_tools: the ASAP7 platform of OpenROAD-flow-scripts is missing"
    exit 1
fi
