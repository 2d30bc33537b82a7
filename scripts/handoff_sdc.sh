#!/usr/bin/env bash
# Stand-alone SDC of the hand-off: one file a level, mode, corner and stepping, written by scripts/handoff_sdc.tcl
# from the hand-off's own netlist, extraction and Liberty (build/handoff/a, b and c).
#
#   scripts/handoff_sdc.sh write HANDOFF        writes HANDOFF/{a,b,c}/LEVEL_MODE_CORNER.sdc
#   scripts/handoff_sdc.sh check HANDOFF        reads the SS and FF files back in fresh sessions, and compares their
#                                               worst setup and hold with the sign-off's report (build/signoff/NAME)
#
# The port budgets count from the register whose clock arrival lies nearest the mean, which the sign-off finds at
# each corner on its own, so a file that names one register for every corner read 1.4 to 2.6 ps off the sign-off on
# five partition port paths. Each corner therefore gets its own file.
#
# check fails on a missing file or figure, a session that fails, or a difference over 1 ps, and prints a table.
set -u
cd "$(dirname "$0")/.."

action=${1:?write or check}
handoff=${2:?hand-off folder}
jobs=${HANDOFF_JOBS:-4}
logs=$handoff/sdc_logs
mkdir -p "$logs"

run_session() {
    local action=$1 stepping=$2 level=$3 mode=$4 corner=$5
    local tag=${action}_${stepping}_${level}_${mode}_$corner
    # C keeps the B stepping's constraints
    HANDOFF_ACTION=$action HANDOFF_DIR=$handoff/$stepping HANDOFF_LEVEL=$level HANDOFF_MODE=$mode \
        HANDOFF_STEPPING=$(echo "$stepping" | tr abc ABB) HANDOFF_CORNER=$corner \
        HANDOFF_SDC=$handoff/$stepping/${level}_${mode}_$corner.sdc \
        sta -no_init -exit scripts/handoff_sdc.tcl >"$logs/$tag.log" 2>&1
    echo "$? $tag"
}
export -f run_session
export handoff logs

steppings=${HANDOFF_STEPPINGS:-a b c}
levels=${HANDOFF_LEVELS:-sib_part sib_top}
corners="slow typical fast"
[ "$action" = check ] && corners="slow fast"
sessions=""
for stepping in $steppings; do
    for level in $levels; do
        for mode in func shift; do
            for corner in $corners; do
                sessions="$sessions$action $stepping $level $mode $corner\n"
            done
        done
    done
done
printf "$sessions" | sed '/^$/d' | xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _ >"$logs/$action.status"

failed=0
while read -r status tag; do
    if [ "$status" != 0 ]; then
        echo "handoff_sdc: $tag failed (log $logs/$tag.log)"
        tail -5 "$logs/$tag.log"
        failed=1
    fi
done <"$logs/$action.status"
[ "$(wc -l <"$logs/$action.status")" -gt 0 ] || { echo "handoff_sdc: no session ran"; exit 1; }
[ "$failed" = 0 ] || exit 1

if [ "$action" = write ]; then
    for stepping in $steppings; do
        ls -l "$handoff"/$stepping/*.sdc
    done
    echo "handoff_sdc: written"
    exit 0
fi

# Read-back against the sign-off's figures
python3 - "$handoff" "$logs" "$steppings" "$levels" <<'EOF'
import json, re, sys
handoff, logs, steppings, levels = sys.argv[1], sys.argv[2], sys.argv[3].split(), sys.argv[4].split()
names = {("a", "sib_part"): "sib_part", ("b", "sib_part"): "sib_part_eco", ("c", "sib_part"): "sib_part_c",
         ("a", "sib_top"): "sib_top", ("b", "sib_top"): "sib_top_eco", ("c", "sib_top"): "sib_top_c"}
reports = {key: name for key, name in names.items() if key[0] in steppings and key[1] in levels}
failed = False
print(f"{'stepping':8} {'level':8} {'mode':5} {'corner':6} {'check':5} {'sign-off ps':>11} {'hand-off ps':>11} {'diff ps':>8}")
for (stepping, level), name in reports.items():
    try:
        figures = json.load(open(f"build/signoff/{name}/report.json"))["figures"]
    except (OSError, KeyError, ValueError) as error:
        print(f"handoff_sdc: sign-off report of {name} cannot be read: {error}")
        failed = True
        continue
    for mode in ("func", "shift"):
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            log = f"{logs}/check_{stepping}_{level}_{mode}_{corner}.log"
            text = open(log).read()
            for check in ("setup", "hold"):
                found = re.findall(rf"^HANDOFF SLACK {check} (-?[0-9.]+)$", text, re.M)
                key = f"{check}_slack_{mode}_{tag}_ns"
                if len(found) != 1 or key not in figures:
                    print(f"handoff_sdc: {check} of {log} or {key} of {name} missing")
                    failed = True
                    continue
                ours = float(found[0]) * 1000.0
                value = figures[key]
                theirs = (value["value"] if isinstance(value, dict) else value) * 1000.0
                diff = ours - theirs
                mark = "" if abs(diff) <= 1.0 else "  over 1 ps"
                failed |= bool(mark)
                print(f"{stepping.upper():8} {level:8} {mode:5} {tag:6} {check:5} {theirs:11.1f} {ours:11.1f} {diff:8.2f}{mark}")
print("handoff_sdc: read-back " + ("FAILED" if failed else "within 1 ps of the sign-off in every mode, corner and check"))
sys.exit(1 if failed else 0)
EOF
