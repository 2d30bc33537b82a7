#!/usr/bin/env bash
# Continuous integration steps; prints one line per step and a closing count
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
ci=${CI_BUILD:-build/ci}
mkdir -p "$ci/logs"
prefix=ci
logs=$ci/logs
source scripts/steps.sh

# Function checks in the background while the partition is placed
(
    signoff run signoff/sib_part.toml --only lock,design,bench,coverage,mutants -D part_views="$ci/sib_part" \
        >"$ci/logs/function_sib_part.log" 2>&1
    echo $? >"$ci/logs/function_sib_part.rc"
    signoff run signoff/sib_top.toml --only lock,design,bench,coverage,mutants -D part_views="$ci/sib_part" \
        >"$ci/logs/function_sib_top.log" 2>&1
    echo $? >"$ci/logs/function_sib_top.rc"
) &
function_job=$!

# The C stepping's RTL beside them
(
    signoff run signoff/sib_top_c.toml --only lock,design,bench,coverage,mutants \
        >"$ci/logs/function_sib_top_c.log" 2>&1
    echo $? >"$ci/logs/function_sib_top_c.rc"
) &
function_c_job=$!

step model_selftest python3 model/sib_model.py --selftest
step reset_x_check bash scripts/reset_x_check.sh

# Partition through placement, then its floorplan and constraints
export FLOW_THREADS=$threads
step part_place env FLOW_QUICK=1 flow/run.sh sib_part "$ci/sib_part" synth scan floorplan tapcell pdn global_place detail_place check
step part_floorplan env FLOW_LEVEL=sib_part FLOW_BUILD="$ci/sib_part" \
    openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
step part_early signoff run signoff/sib_part.toml --early "$ci/sib_part/3_2_detail_place.odb" -D part_views="$ci/sib_part"

# Top synthesis on the partition's view, then its constraints
step part_view flow/run.sh sib_part "$ci/sib_part" abstract
step top_synth env PART_BUILD="$(pwd)/$ci/sib_part" flow/run.sh sib_top "$ci/sib_top" synth
step top_early signoff run signoff/sib_top.toml --early "$ci/sib_top/orfs/results/asap7/sib_top/base/1_2_yosys.v" \
    -D part_views="$ci/sib_part"

wait $function_job $function_c_job
for level in sib_part sib_top sib_top_c; do
    rc=$(cat "$ci/logs/function_$level.rc" 2>/dev/null || echo 1)
    tail -15 "$ci/logs/function_$level.log"
    if [ "$rc" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: function_$level passed"
    else
        failed=$((failed + 1))
        failures="$failures function_$level"
        echo "ci: function_$level FAILED"
    fi
done

summary
