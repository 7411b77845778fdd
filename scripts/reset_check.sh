#!/usr/bin/env bash
set -u

# the simulator's command line, up to the name of the top module, comes from the make include of tools/
if [ -z "${SIMULATE:-}" ]; then
  echo "reset check: SIMULATE is not set" >&2
  exit 1
fi

joint_cycles=${1:-}
build=${BUILD:-build}/verif/reset_check
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/exu_top.json"))["files"]))') || exit 1
models="model/fakeregfile_32x46.sv model/ICGx1_ASAP7_75t_L.sv"

failed=0
for gap in -4 -1 0 1 4; do
  log=$build/joint${joint_cycles:-default}_gap$gap.log
  plusargs="+release_gap=$gap"
  if [ -n "$joint_cycles" ]; then
    plusargs="$plusargs +joint_cycles=$joint_cycles"
  fi
  timeout 300 $SIMULATE exu_reset_check_tb $models $files tests/exu_reset_check_tb.sv $plusargs > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^RESET CHECK PASS' "$log"; then
    echo "reset check: release gap $gap: pass ($(grep -h '^RESET CHECK PASS' "$log" | cut -d: -f2 | sed 's/^ //'))"
  else
    echo "reset check: release gap $gap: FAIL (exit $status, $log)"
    grep -h '^reset check: ' "$log" | grep -v 'joint reset' | head -n 5
    failed=$((failed + 1))
  fi
done

echo "reset check: $((5 - failed)) passed, $failed failed"
test $failed -eq 0
