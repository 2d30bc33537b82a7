#!/bin/bash
# Murphi model checks with rumur: run.sh [bridge] [bank] [bank-depth3], default bridge and bank

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/model/murphi
build_dir=${MODEL_BUILD_DIR:-$root/build/murphi}
threads=${MODEL_THREADS:-4}
mkdir -p "$build_dir"

if ! command -v rumur > /dev/null; then
  if [ "$(id -u)" = 0 ]; then
    apt-get update -qq > /dev/null
    apt-get install -y -qq rumur > /dev/null
  else
    echo "rumur is not installed (apt package rumur)" >&2
    exit 1
  fi
fi

# check NAME SOURCE [SED_EXPRESSION]
check() {
  local name=$1
  local model=$build_dir/$name.m
  sed -e "${3:-}" "$2" > "$model"

  rumur --quiet --threads "$threads" --deadlock-detection off --pack-state off --colour off \
    --output "$build_dir/$name.c" "$model"
  cc -std=gnu11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread

  local start=$SECONDS
  local status=0
  "$build_dir/$name" > "$build_dir/$name.log" 2>&1 || status=$?
  local seconds=$((SECONDS - start))

  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$build_dir/$name.log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$build_dir/$name.log"; then
    echo "FAIL $name ($states, ${seconds} s), see $build_dir/$name.log"
    failures=$((failures + 1))
  else
    echo "PASS $name ($states, ${seconds} s)"
  fi
}

failures=0
targets=("$@")
if [ ${#targets[@]} -eq 0 ]; then
  targets=(bridge bank)
fi

for target in "${targets[@]}"; do
  case $target in
    bridge)
      check bridge "$source_dir/bridge.m"
      ;;
    bank)
      check bank "$source_dir/bank.m"
      ;;
    bank-depth3)
      # depth 3 takes about four minutes, so the count stops at 2
      check bank_depth3 "$source_dir/bank.m" \
        's/^  DEPTH: 2;/  DEPTH: 3;/; s/^  MAX: 3;/  MAX: 2;/; s/^  QUIET_DRAIN: 7;/  QUIET_DRAIN: 9;/; s/^  READOUT_DRAIN: 12;/  READOUT_DRAIN: 16;/'
      ;;
    *)
      echo "unknown model $target" >&2
      exit 2
      ;;
  esac
done

[ "$failures" -eq 0 ]
