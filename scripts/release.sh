#!/usr/bin/env bash
# Release bars: signoff run --release on both levels of the A, B and C steppings, on the databases that make signoff
# built, three at a time within the machine's memory (about 11 GB a run). Each run writes its logs to OUT/NAME and
# its lines to OUT/NAME.log; the step passes only with SIGNOFF PASS from every run.
set -u
cd "$(dirname "$0")/.."

out=${1:-build/release}
threads=${2:-4}
mkdir -p "$out"

release_run() {
    local name=$1
    local start=$(date +%s)
    signoff run "signoff/$name.toml" --release -j "$threads" --out "$out/$name" >"$out/$name.log" 2>&1
    local status=$?
    echo "$name: $(( $(date +%s) - start )) s" >"$out/$name.time"
    [ $status = 0 ] && tail -1 "$out/$name.log" | grep -q "^SIGNOFF PASS"
}

# Partitions, then tops
failed=""
for group in "sib_part sib_part_eco sib_part_c" "sib_top sib_top_eco sib_top_c"; do
    jobs=()
    for name in $group; do
        release_run "$name" &
        jobs+=("$! $name")
    done
    for job in "${jobs[@]}"; do
        wait "${job%% *}" || failed="$failed ${job#* }"
    done
done

for name in sib_part sib_part_eco sib_part_c sib_top sib_top_eco sib_top_c; do
    echo "$name: $(tail -1 "$out/$name.log") ($(cut -d' ' -f2- "$out/$name.time" 2>/dev/null))"
done
if [ -n "$failed" ]; then
    echo "release: not passed:$failed"
    exit 1
fi
echo "release: SIGNOFF PASS on all six"
