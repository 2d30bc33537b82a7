#!/usr/bin/env bash
# Release bars: signoff run --release on sib_part, sib_part_eco, sib_top and sib_top_eco, on the databases that
# make signoff built, two at a time within the machine's memory (about 11 GB a run). Each run writes its logs to
# OUT/NAME and its lines to OUT/NAME.log; the step passes only with SIGNOFF PASS from every run.
set -u
cd "$(dirname "$0")/.."

out=${1:-build/release}
threads=${2:-4}
mkdir -p "$out"

release_run() {
    local name=$1
    signoff run "signoff/$name.toml" --release -j "$threads" --out "$out/$name" >"$out/$name.log" 2>&1
    tail -1 "$out/$name.log" | grep -q "^SIGNOFF PASS"
}

failed=""
release_run sib_part & part=$!
release_run sib_part_eco & part_eco=$!
wait $part || failed="$failed sib_part"
wait $part_eco || failed="$failed sib_part_eco"
release_run sib_top & top=$!
release_run sib_top_eco & top_eco=$!
wait $top || failed="$failed sib_top"
wait $top_eco || failed="$failed sib_top_eco"

for name in sib_part sib_part_eco sib_top sib_top_eco; do
    echo "$name: $(tail -1 "$out/$name.log")"
done
if [ -n "$failed" ]; then
    echo "release: not passed:$failed"
    exit 1
fi
echo "release: SIGNOFF PASS on all four"
