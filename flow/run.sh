#!/bin/sh
# Runs flow stages of one level: flow/run.sh LEVEL BUILD_DIR STAGE...
set -eu

level=$1
build=$2
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${FLOW_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$build/logs"
build=$(cd "$build" && pwd)

# Content keys
# A stage is run again only when the content of its inputs changed, since a fresh checkout gives every file a new date.
order="synth scan floorplan tapcell pdn global_place detail_place check abstract picture cts global_route detail_route eco final views ceco"
mkdir -p "$build/stamps"

# Each file counts by its content and its name: its path inside the checkout, or its own name for a file outside
# it (a partition's views), so that the same content gives the same key in a checkout at another path.
content_of() {
    find "$@" -type f 2>/dev/null | LC_ALL=C sort | while read -r file; do
        case $file in
            "$root"/*) name=${file#"$root"/} ;;
            *) name=$(basename "$file") ;;
        esac
        echo "$(sha256sum <"$file" | cut -d' ' -f1) $name"
    done | sha256sum | cut -d' ' -f1
}

# A partition's views count by their own names, so that the top's keys do not depend on where the partition's
# build lies (inside the checkout for make, elsewhere for a run by hand).
views_of() {
    find "$@" -type f 2>/dev/null | LC_ALL=C sort | while read -r file; do
        echo "$(sha256sum <"$file" | cut -d' ' -f1) $(basename "$file")"
    done | sha256sum | cut -d' ' -f1
}

stage_key() {
    settings="${SIB_STEPPING:+SIB_STEPPING=$SIB_STEPPING }FLOW_SYNTH_ARGS=${FLOW_SYNTH_ARGS:-} FLOW_PICTURE_WIDTH=${FLOW_PICTURE_WIDTH:-} FLOW_QUICK=${FLOW_QUICK:-} FLOW_CORNERS=${FLOW_CORNERS:-} FLOW_REPAIR_TNS=${FLOW_REPAIR_TNS:-} FLOW_SLVT=${FLOW_SLVT:-} threads=$threads"
    if [ "$1" = synth ]; then
        inputs=$(content_of "$root/rtl" "$root/flow/$level/config.mk" "$root/flow/sdc/$level.sdc")
        if [ "$level" = sib_top ]; then
            part=${PART_BUILD:-$root/build/flow/sib_part}
            inputs="$inputs $(views_of "$part/sib_part.lef" "$part/sib_part_slow.lib")"
        fi
        echo "$settings $inputs" | sha256sum | cut -d' ' -f1
        return
    fi
    previous=
    for name in $order; do
        [ "$name" = "$1" ] && break
        previous=$name
    done
    earlier=$(cat "$build/stamps/$previous.key" 2>/dev/null || echo none)
    # The C stage counts from the views of the B build that its start database was copied from.
    if [ "$1" = ceco ]; then
        earlier=$(cat "$build/stamps/ceco_start.key" 2>/dev/null || echo none)
    fi
    # Scripts of later stages are left out, so that a change to one of them keeps the earlier stages.
    later=$(echo "$order" | sed "s/.*\b$1\b//")
    # A file named after a stage, or after a stage and an underscore (cts_tree.tcl), belongs to that stage.
    files=$(find "$root/flow/scripts" "$root/flow/$level" "$root/flow/sdc/$level.sdc" -type f | while read -r file; do
        name=$(basename "$file" .tcl)
        case " $later " in
            *" $name "* | *" ${name%%_*} "*) ;;
            *) echo "$file" ;;
        esac
    done)
    inputs=$(content_of $files)
    # The top's stages read the partition's views, so new views take the top through its stages again.
    if [ "$level" = sib_top ]; then
        part=${PART_BUILD:-$root/build/flow/sib_part}
        inputs="$inputs $(views_of "$part/sib_part.lef" "$part/sib_part_slow.lib" "$part/sib_part_typical.lib" "$part/sib_part_fast.lib")"
    fi
    # The C stepping's RTL enters its own stage only, at every level.
    if [ "$1" = ceco ]; then
        inputs="$inputs $(content_of "$root/rtl_c")"
    fi
    echo "$settings $earlier $inputs" | sha256sum | cut -d' ' -f1
}

for stage in "$@"; do
    log=$build/logs/$stage.log
    start=$(date +%s)
    key=$(stage_key "$stage")
    if [ -f "$build/stamps/$stage.key" ] && [ "$(cat "$build/stamps/$stage.key")" = "$key" ]; then
        echo "flow: $level $stage is up to date"
        continue
    fi
    rm -f "$build/stamps/$stage.key"
    if [ "$stage" = abstract ] || [ "$stage" = views ]; then
        # Placed views let the top start early, and the views stage writes them again from the final layout.
        # Each corner has a session of its own: with several corners loaded, the fast view takes the slow delays.
        source_stage=3_2_detail_place
        [ "$stage" = views ] && source_stage=6_final
        for corner in ${FLOW_CORNERS:-slow typical fast}; do
            echo "source $root/flow/$level/abstract.tcl" >"$build/logs/$stage.tcl"
            FLOW_LEVEL=$level FLOW_BUILD=$build FLOW_CORNER=$corner FLOW_ABSTRACT_STAGE=$source_stage \
                openroad -exit -no_init -threads "$threads" "$build/logs/$stage.tcl" >"$build/logs/${stage}_$corner.log" 2>&1 \
                || { tail -20 "$build/logs/${stage}_$corner.log"; echo "flow: $level $stage $corner failed"; exit 1; }
        done
    elif [ "$stage" = synth ]; then
        make -C "$flow_home" DESIGN_CONFIG="$root/flow/$level/config.mk" WORK_HOME="$build/orfs" \
            NUM_CORES="$threads" ${FLOW_SYNTH_ARGS:-} synth >"$log" 2>&1 || { tail -20 "$log"; echo "flow: $level $stage failed"; exit 1; }
    else
        script=$root/flow/$level/$stage.tcl
        [ -f "$script" ] || script=$root/flow/scripts/$stage.tcl
        # openroad reads its script file as it goes, so the stage is sourced whole from a small file of its own.
        echo "source $script" >"$build/logs/$stage.tcl"
        FLOW_LEVEL=$level FLOW_BUILD=$build openroad -exit -no_init -threads "$threads" "$build/logs/$stage.tcl" >"$log" 2>&1 \
            || { tail -20 "$log"; echo "flow: $level $stage failed"; exit 1; }
    fi
    echo "$key" >"$build/stamps/$stage.key"
    # The C stage stands in for the detailed route of the stepping it starts from, so the repair rounds count from it.
    if [ "$stage" = ceco ]; then
        cp "$build/stamps/ceco.key" "$build/stamps/detail_route.key"
    fi
    echo "flow: $level $stage done in $(( $(date +%s) - start )) s"
done
