#!/usr/bin/env bash
# Release bars: signoff run --release on the databases that make signoff built.
#   scripts/release.sh OUT THREADS GROUP...
# Each GROUP is a quoted list of configuration names run side by side (about 11 GB a run), and the groups run in
# order, partitions before tops. Each run writes its logs to OUT/NAME and its lines to OUT/NAME.log; the step passes
# only with SIGNOFF PASS from every run.
set -u
cd "$(dirname "$0")/.."

out=${1:-build/release}
threads=${2:-4}
shift 2 || { echo "release: usage: release.sh OUT THREADS GROUP..."; exit 2; }
[ $# -gt 0 ] || { echo "release: no configuration named"; exit 2; }
mkdir -p "$out"

release_run() {
    local name=$1
    local start=$(date +%s)
    signoff run "signoff/$name.toml" --release -j "$threads" --out "$out/$name" >"$out/$name.log" 2>&1
    local status=$?
    echo "$name: $(( $(date +%s) - start )) s" >"$out/$name.time"
    [ $status = 0 ] && tail -1 "$out/$name.log" | grep -q "^SIGNOFF PASS"
}

failed=""
names=""
for group in "$@"; do
    jobs=()
    for name in $group; do
        names="$names $name"
        rm -f "$out/$name.log" "$out/$name.time"
        release_run "$name" &
        jobs+=("$! $name")
    done
    for job in "${jobs[@]}"; do
        wait "${job%% *}" || failed="$failed ${job#* }"
    done
done

count=0
for name in $names; do
    count=$((count + 1))
    echo "$name: $(tail -1 "$out/$name.log" 2>/dev/null) ($(cut -d' ' -f2- "$out/$name.time" 2>/dev/null))"
done
if [ -n "$failed" ]; then
    echo "release: not passed:$failed"
    exit 1
fi
echo "release: SIGNOFF PASS on all $count:$names"
