#!/usr/bin/env bash
# Every level to GDS, the sign-off command on each, and the project's own checks
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
part=${PART_BUILD:-build/flow/sib_part}
top=${TOP_BUILD:-build/flow/sib_top}
logs=build/signoff_logs
mkdir -p "$logs"
prefix=signoff
source scripts/steps.sh
# Layout threads per level, pinned since the count enters each stage's key
part_threads=${PART_THREADS:-12}
top_threads=${TOP_THREADS:-8}

# Steps in lanes: a lane runs its steps in order in the background, and join_lanes waits for every lane and
# adds its counts. Lanes side by side keep within the machine's memory (48 GB): a partition's detailed route or
# ECO takes up to 24 GB, the top's up to 16 GB and a sign-off run about 11 GB.
lane() {
    local name=$1
    shift
    (
        passed=0
        failed=0
        failures=""
        "$@"
        echo "$passed $failed$failures" >"$logs/lane_$name.count"
    ) &
}
join_lanes() {
    wait
    local file lane_passed lane_failed lane_failures
    for file in "$logs"/lane_*.count; do
        [ -f "$file" ] || continue
        read -r lane_passed lane_failed lane_failures <"$file"
        passed=$((passed + lane_passed))
        failed=$((failed + lane_failed))
        [ -n "$lane_failures" ] && failures="$failures $lane_failures"
        rm -f "$file"
    done
}
rm -f "$logs"/lane_*.count

part_b=${PART_BUILD_B:-build/flow/sib_part_b}
top_b=${TOP_BUILD_B:-build/flow/sib_top_b}
part_c=${PART_BUILD_C:-build/flow/sib_part_c}
top_c=${TOP_BUILD_C:-build/flow/sib_top_c}

# Sign-off command, which passes only with SIGNOFF PASS
verdict() {
    signoff run "$@" -j "$threads" | tee /dev/stderr | tail -1 | grep -q "^SIGNOFF PASS"
}

# Layout of the partition, which every later step reads
step layout_sib_part env FLOW_THREADS=$part_threads flow/run.sh sib_part "$part" $PART_STAGES

# The A and B steppings come first, and every step of theirs ends before the C stepping's first, so that a C step
# neither holds up nor decides an A or B result.
# The top's layout beside the partition's B-stepping ECO (the post-route ECO on a copy of its routed database), then
# the partition's A and B sign-offs side by side
top_layout() {
    step layout_sib_top env FLOW_THREADS=$top_threads PART_BUILD="$(pwd)/$part" flow/run.sh sib_top "$top" $TOP_STAGES
    step power_sources cmp "$top/power_sources.toml" signoff/sib_top_power.toml
}
part_signoff_a() {
    step signoff_sib_part verdict signoff/sib_part.toml -D part_views="$part"
}
part_signoff_b() {
    step signoff_sib_part_eco verdict signoff/sib_part_eco.toml -D part_views="$part" -D part_views_b="$part_b"
}
part_stepping_b() {
    step copy_sib_part_b sh -c "mkdir -p $part_b/stamps && cp $part/5_2_route.odb $part/5_2_route.spef $part_b/ && cp $part/stamps/detail_route.key $part_b/stamps/"
    step eco_sib_part_b env FLOW_THREADS=$part_threads SIB_STEPPING=B flow/run.sh sib_part "$part_b" eco final views
    lane part_a part_signoff_a
    lane part_b part_signoff_b
    wait
}
lane top_layout top_layout
lane part_stepping_b part_stepping_b
join_lanes

# The top's B-stepping ECO (on the B partition's views) and its sign-off, beside the top's A-stepping sign-off
top_signoff_b() {
    step signoff_sib_top_eco verdict signoff/sib_top_eco.toml -D top_build="$top" -D part_views_b="$part_b" -D top_build_b="$top_b"
}
top_stepping_b() {
    step copy_sib_top_b sh -c "mkdir -p $top_b/stamps && cp $top/5_2_route.odb $top/5_2_route.spef $top_b/ && cp $top/stamps/detail_route.key $top_b/stamps/"
    step eco_sib_top_b env FLOW_THREADS=$top_threads SIB_STEPPING=B PART_BUILD="$(pwd)/$part_b" flow/run.sh sib_top "$top_b" eco final views
    top_signoff_b
}
top_signoff_a() {
    step signoff_sib_top verdict signoff/sib_top.toml -D part_views="$part" -D top_build="$top"
}
lane top_stepping_b top_stepping_b
lane top_a top_signoff_a
join_lanes

# Own checks
checks=build/checks
step reset_x bash scripts/reset_x_check.sh
for level in sib_part sib_top; do
    build=$part
    [ "$level" = sib_top ] && build=$top
    step floorplan_$level env FLOW_LEVEL=$level FLOW_BUILD="$build" CHECK_DB="$build/6_final.odb" \
        openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
    step hold_area_$level env CHECK_DB="$build/6_final.odb" openroad -exit -no_init scripts/check_hold_area.tcl
    step clock_slew_$level env FLOW_LEVEL=$level PART_BUILD="$(pwd)/$part" CHECK_DB="$build/6_final.odb" \
        CHECK_SPEF_DIR=build/signoff/$level/parasitics CHECK_OUT=$checks THREADS="$threads" sh scripts/check_clock_slew.sh
done
step slvt_sib_part env CHECK_DB="$part/6_final.odb" openroad -exit -no_init scripts/check_slvt.tcl
step slvt_sib_top env CHECK_DB="$top/6_final.odb" CHECK_PART_DB="$part/6_final.odb" \
    openroad -exit -no_init scripts/check_slvt.tcl
step scan_shift_sib_part env CHECK_OUT=$checks THREADS="$threads" sh scripts/scan_shift.sh sib_part "$part/6_final.odb"
step scan_shift_sib_top env PART_BUILD="$(pwd)/$part" CHECK_OUT=$checks THREADS="$threads" \
    sh scripts/scan_shift.sh sib_top "$top/6_final.odb" "$part/6_final.odb"
step own_checks_selftest env CHECK_OUT=$checks THREADS="$threads" sh scripts/own_checks_selftest.sh "$part/4_1_cts.odb"

# Own checks of the B stepping
# The floorplan check reads the tap stage's database from the A build, which the B folder does not hold.
checks_b=build/checks_b
for level in sib_part sib_top; do
    build=$part
    build_b=$part_b
    if [ "$level" = sib_top ]; then
        build=$top
        build_b=$top_b
    fi
    step frozen_macros_${level}_b env CHECK_DB="$build_b/6_final.odb" CHECK_START_DB="$build/5_2_route.odb" \
        openroad -exit -no_init scripts/check_frozen_macros.tcl
    step floorplan_${level}_b env FLOW_LEVEL=$level FLOW_BUILD="$build" CHECK_DB="$build_b/6_final.odb" \
        openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
    step hold_area_${level}_b env CHECK_DB="$build_b/6_final.odb" openroad -exit -no_init scripts/check_hold_area.tcl
    step clock_slew_${level}_b env SIB_STEPPING=B FLOW_LEVEL=$level PART_BUILD="$(pwd)/$part_b" \
        CHECK_DB="$build_b/6_final.odb" CHECK_SPEF_DIR=build/signoff/${level}_eco/parasitics CHECK_OUT=$checks_b \
        THREADS="$threads" sh scripts/check_clock_slew.sh
done
step slvt_sib_part_b env CHECK_DB="$part_b/6_final.odb" openroad -exit -no_init scripts/check_slvt.tcl
step slvt_sib_top_b env CHECK_DB="$top_b/6_final.odb" CHECK_PART_DB="$part_b/6_final.odb" \
    openroad -exit -no_init scripts/check_slvt.tcl
step scan_shift_sib_part_b env CHECK_OUT=$checks_b THREADS="$threads" sh scripts/scan_shift.sh sib_part "$part_b/6_final.odb"
step scan_shift_sib_top_b env PART_BUILD="$(pwd)/$part_b" CHECK_OUT=$checks_b THREADS="$threads" \
    sh scripts/scan_shift.sh sib_top "$top_b/6_final.odb" "$part_b/6_final.odb"

# Flat timing on the sign-off netlists and parasitics
for mode in func shift; do
    for corner in slow typical fast; do
        step flat_${mode}_$corner env SIGNOFF_MODE=$mode FLAT_CORNER=$corner FLAT_PART=build/signoff/sib_part \
            FLAT_TOP=build/signoff/sib_top FLAT_REPORT="$logs/flat_${mode}_$corner.rpt" \
            sta -no_init -exit scripts/flat_timing.tcl
        step flat_b_${mode}_$corner env SIB_STEPPING=B SIGNOFF_MODE=$mode FLAT_CORNER=$corner \
            FLAT_PART=build/signoff/sib_part_eco FLAT_TOP=build/signoff/sib_top_eco \
            FLAT_REPORT="$logs/flat_b_${mode}_$corner.rpt" sta -no_init -exit scripts/flat_timing.tcl
    done
done

echo "$prefix: A and B steppings:$( [ -n "$failures" ] && echo " failed:$failures;") $passed passed, $failed failed"

# The C stepping, after every A and B step: the partition's C stage (spares on a copy of its B database before
# fill), then its sign-off beside the top's C stage (NODATA and spares on a copy of the top's B database, on the C
# partition's views), then the top's C sign-off, its own checks and flat timing
copy_stepping_c() {
    mkdir -p "$2/stamps" && cp "$1/5_3_eco.odb" "$2/ceco_start.odb" && cp "$1/5_3_eco.spef" "$2/ceco_start.spef" \
        && cp "$1/stamps/views.key" "$2/stamps/ceco_start.key"
}
part_signoff_c() {
    step signoff_sib_part_c verdict signoff/sib_part_c.toml -D part_views="$part" -D part_views_b="$part_b" \
        -D part_views_c="$part_c"
}
top_stepping_c() {
    step copy_sib_top_c copy_stepping_c "$top_b" "$top_c"
    step stepping_c_sib_top env FLOW_THREADS=$top_threads SIB_STEPPING=B PART_BUILD="$(pwd)/$part_c" \
        flow/run.sh sib_top "$top_c" ceco eco final views
}
step copy_sib_part_c copy_stepping_c "$part_b" "$part_c"
step stepping_c_sib_part env FLOW_THREADS=$part_threads SIB_STEPPING=B flow/run.sh sib_part "$part_c" \
    ceco eco final views
lane part_c part_signoff_c
lane top_c top_stepping_c
join_lanes
step signoff_sib_top_c verdict signoff/sib_top_c.toml -D part_views_c="$part_c" -D top_build_b="$top_b" \
    -D top_build_c="$top_c"

# Own checks of the C stepping, which keeps the B stepping's values
checks_c=build/checks_c
for level in sib_part sib_top; do
    build=$part
    build_b=$part_b
    build_c=$part_c
    if [ "$level" = sib_top ]; then
        build=$top
        build_b=$top_b
        build_c=$top_c
    fi
    step frozen_macros_${level}_c env CHECK_DB="$build_c/6_final.odb" CHECK_START_DB="$build_b/6_final.odb" \
        openroad -exit -no_init scripts/check_frozen_macros.tcl
    step floorplan_${level}_c env FLOW_LEVEL=$level FLOW_BUILD="$build" CHECK_DB="$build_c/6_final.odb" \
        openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl
    step hold_area_${level}_c env CHECK_DB="$build_c/6_final.odb" openroad -exit -no_init scripts/check_hold_area.tcl
    step clock_slew_${level}_c env SIB_STEPPING=B FLOW_LEVEL=$level PART_BUILD="$(pwd)/$part_c" \
        CHECK_DB="$build_c/6_final.odb" CHECK_SPEF_DIR=build/signoff/${level}_c/parasitics CHECK_OUT=$checks_c \
        THREADS="$threads" sh scripts/check_clock_slew.sh
done
step slvt_sib_part_c env CHECK_DB="$part_c/6_final.odb" openroad -exit -no_init scripts/check_slvt.tcl
step slvt_sib_top_c env CHECK_DB="$top_c/6_final.odb" CHECK_PART_DB="$part_c/6_final.odb" \
    openroad -exit -no_init scripts/check_slvt.tcl
step scan_shift_sib_part_c env CHECK_OUT=$checks_c THREADS="$threads" sh scripts/scan_shift.sh sib_part "$part_c/6_final.odb"
step scan_shift_sib_top_c env PART_BUILD="$(pwd)/$part_c" CHECK_OUT=$checks_c THREADS="$threads" \
    sh scripts/scan_shift.sh sib_top "$top_c/6_final.odb" "$part_c/6_final.odb"

for mode in func shift; do
    for corner in slow typical fast; do
        step flat_c_${mode}_$corner env SIB_STEPPING=B SIGNOFF_MODE=$mode FLAT_CORNER=$corner \
            FLAT_PART=build/signoff/sib_part_c FLAT_TOP=build/signoff/sib_top_c \
            FLAT_REPORT="$logs/flat_c_${mode}_$corner.rpt" sta -no_init -exit scripts/flat_timing.tcl
    done
done

summary
