#!/bin/sh
# The A and B stage keys of both levels at two commits, from each commit's own flow/run.sh key function:
#   scripts/stage_keys.sh OLD NEW
# Keys chain through the stamps of the earlier stages, so each stage is keyed here on the keys of its own commit's
# earlier stages, with fixed stand-ins for the partition's views. Prints the keys that differ and exits 1 if any
# does; a stage of either commit that the other lacks (the C stage, ceco) is left out and named.
set -eu
old=$1
new=$2
repo=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'git -C "$repo" worktree remove --force "$work/old" 2>/dev/null; git -C "$repo" worktree remove --force "$work/new" 2>/dev/null; rm -rf "$work"' EXIT
git -C "$repo" worktree add -q --detach "$work/old" "$old"
git -C "$repo" worktree add -q --detach "$work/new" "$new"
mkdir -p "$work/views"
for file in sib_part.lef sib_part_slow.lib sib_part_typical.lib sib_part_fast.lib; do
    echo "stand-in $file" >"$work/views/$file"
done

keys() {
    root=$1
    # The key functions of run.sh, from content_of() up to the stage loop
    sed -n '/^content_of()/,/^for stage in/p' "$root/flow/run.sh" | sed '$d' >"$work/functions.sh"
    grep -q '^stage_key()' "$work/functions.sh" || { echo "stage_keys: no stage_key in $root/flow/run.sh" >&2; exit 1; }
    order=$(sed -n 's/^order="\(.*\)"/\1/p' "$root/flow/run.sh")
    [ -n "$order" ] || { echo "stage_keys: no stage order in $root/flow/run.sh" >&2; exit 1; }
    for stepping in A B; do
        for level in sib_part sib_top; do
            threads=12
            [ "$level" = sib_top ] && threads=8
            build=$work/build_$level
            rm -rf "$build"
            mkdir -p "$build/stamps"
            for stage in $order; do
                [ "$stage" = ceco ] && continue
                key=$(SIB_STEPPING=$( [ $stepping = B ] && echo B) PART_BUILD="$work/views" root=$root \
                    level=$level build=$build threads=$threads order="$order" \
                    sh -c '. "$0"; stage_key "$1"' "$work/functions.sh" "$stage")
                [ -n "$key" ] || { echo "stage_keys: empty key for $level $stage" >&2; exit 1; }
                echo "$key" >"$build/stamps/$stage.key"
                echo "$stepping $level $stage $key"
            done
        done
    done
}
keys "$work/old" >"$work/old.keys"
keys "$work/new" >"$work/new.keys"
echo "stage_keys: $(wc -l <"$work/old.keys") keys at $old, $(wc -l <"$work/new.keys") at $new (A and B, both levels; ceco left out)"
if diff "$work/old.keys" "$work/new.keys" >"$work/diff.txt"; then
    echo "stage_keys: every key equal"
else
    grep '^[<>]' "$work/diff.txt"
    echo "stage_keys: $(grep -c '^<' "$work/diff.txt") keys differ"
    exit 1
fi
