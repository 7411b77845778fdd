#!/usr/bin/env bash
set -u

build=${BUILD:-build}
levels=${LEVELS:-exu_thread exu_exec exu_top}
seeds=${SEEDS:-1 2 3}
gaps=${GAPS:--4 -1 0 1 4}
starts=${STARTS:-rtl x $seeds}
thread_netlist=${THREAD_NETLIST:-$build/exu_thread/final/exu_thread.v}
exec_netlist=${EXEC_NETLIST:-$build/exu_exec/final/exu_exec.v}
top_netlist=${TOP_NETLIST:-$build/exu_top/final/exu_top.v}
work=$build/verif/reset_netlist${TAG:+_$TAG}

# the simulator's command lines, up to the name of the top module, come from the make include of tools/
if [ -z "${SIMULATE:-}" ] || [ -z "${SIMULATE_CELLS:-}" ]; then
  echo "reset check: SIMULATE and SIMULATE_CELLS must be set" >&2
  exit 1
fi
for netlist in "$thread_netlist" "$exec_netlist" "$top_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "reset check: no netlist $netlist" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work/cells"

# cell models for the L and SL flavours, renamed at run time from the kit's R models
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=""
for source in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
  for flavour in L SL; do
    target=$work/cells/${flavour}_$(basename "$source")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$target" || exit 1
    cells="$cells $target"
  done
done

design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "designs/$1.json"
}

netlists_of() {
  case $1 in
    exu_thread) echo "$thread_netlist" ;;
    exu_exec) echo "$exec_netlist" ;;
    exu_top) echo "$top_netlist $thread_netlist $exec_netlist" ;;
  esac
}

passed=0
failed=0
missed=0
misses=${MISSES:-tests/cases/reset_netlist_misses.txt}
if [ ! -f "$misses" ]; then
  echo "reset check: no list of known misses $misses" >&2
  exit 1
fi

# the pattern of a run's known miss, if the list names it
miss_pattern() {
  local name=$1 pattern regex
  while IFS=$'\t' read -r pattern regex; do
    case $pattern in '#'* | '') continue ;; esac
    # shellcheck disable=SC2053
    if [[ $name == $pattern ]]; then
      echo "$regex"
      return
    fi
  done < "$misses"
}

findings() {
  grep -h '^reset check: ' "$1" | grep -v ': \(start\|end\): \|start, \|start$\|shifts of seed'
}

run() {
  local level=$1 start=$2 gap=$3
  local bench=${level}_reset_tb
  local name=$level
  local plusargs=""
  local expected="$level, all-X start"
  local command
  if [ "$start" = rtl ]; then
    name="$name rtl, all-X"
    command="$SIMULATE $bench model/fakeregfile_32x46.sv model/ICGx1_ASAP7_75t_L.sv $(design_files "$level")"
    command="$command tests/$bench.sv $work/${level}_rtl_probe.sv"
  else
    if [ "$start" = x ]; then
      name="$name netlist, all-X"
    else
      name="$name netlist, seed $start"
      plusargs="+seed=$start"
      expected="$level, seed $start start"
    fi
    command="$SIMULATE_CELLS $bench $cells model/fakeregfile_32x46.sv rtl/exu_pkg.sv $(netlists_of "$level")"
    command="$command tests/$bench.sv $work/${level}_probe.sv"
  fi
  if [ -n "$gap" ]; then
    name="$name, gap $gap"
    plusargs="$plusargs +release_gap=$gap"
  fi
  local log=$work/${level}_${start}${gap:+_gap$gap}.log
  local begin
  begin=$(date +%s.%N)
  timeout 600 $command $plusargs > "$log" 2>&1
  local status=$?
  local seconds summary
  seconds=$(awk -v begin="$begin" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - begin }')
  local known
  known=$(miss_pattern "$name")
  if [ $status -eq 0 ] && grep -q "^reset check: $expected" "$log" && grep -q '^RESET CHECK PASS' "$log" \
      && ! grep -q 'RESET CHECK FAIL' "$log"; then
    summary=$(grep -h '^RESET CHECK PASS' "$log" | cut -d: -f2 | sed 's/^ //')
    if [ -n "$known" ]; then
      printf 'reset check: %s: FAIL, passes but is listed as a known miss in %s (%s s)\n' "$name" "$misses" "$seconds"
      failed=$((failed + 1))
    else
      printf 'reset check: %s: pass (%s, %s s)\n' "$name" "$summary" "$seconds"
      passed=$((passed + 1))
    fi
  elif [ -n "$known" ] && [ $status -ne 124 ] && grep -q "^reset check: $expected" "$log" \
      && grep -q 'RESET CHECK FAIL' "$log" && [ -n "$(findings "$log")" ] \
      && [ -z "$(findings "$log" | grep -Ev "$known")" ]; then
    summary=$(grep -h 'RESET CHECK FAIL' "$log" | sed 's/.*RESET CHECK FAIL: //')
    printf 'reset check: %s: known miss (%s, %s s)\n' "$name" "$summary" "$seconds"
    findings "$log" | grep ' unknown in [0-9]* cycles$' | sed 's/^/  /'
    missed=$((missed + 1))
  else
    printf 'reset check: %s: FAIL (exit %s, %s s, %s)\n' "$name" "$status" "$seconds" "$log"
    grep -h '^reset check: ' "$log" | grep -v ': \(start\|end\): \|start, \|start$\|shifts of seed' | head -n 5
    failed=$((failed + 1))
  fi
}

for level in $levels; do
  bench=${level}_reset_tb
  python3 scripts/scan_chains.py "$bench" "$work/${level}_rtl_probe.sv" rtl || exit 1
  python3 scripts/scan_chains.py "$bench" "$work/${level}_probe.sv" "$level" $(netlists_of "$level") \
    > "$work/${level}_chains.log" || exit 1
  grep -h 'flops on chains' "$work/${level}_chains.log" | sed "s/^scan chains: /reset check: $level: /"
  for start in $starts; do
    if [ "$level" = exu_top ]; then
      for gap in $gaps; do
        run "$level" "$start" "$gap"
      done
    else
      run "$level" "$start" ""
    fi
  done
done

echo "reset check: $passed passed, $missed known misses, $failed failed"
[ $((passed + missed + failed)) -gt 0 ] || { echo "reset check: FAIL, no run"; exit 1; }
test $failed -eq 0
