#!/usr/bin/env bash
set -u

run=$1
test=$2
grade=${3:-}
build=${BUILD:-build}
work=$build/verif/scan_final/$run
thread_netlist=$build/exu_thread/final/exu_thread.v
exec_netlist=${EXEC_NETLIST:-$build/exu_exec/final/exu_exec.v}
top_netlist=$build/exu_top/final/exu_top.v

fail() {
  echo "scan final $run: FAIL ($1)"
  exit 1
}

# the simulator's command line up to the name of the top module comes from the make includes of tools/,
# with or without an sdf
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set"
for netlist in "$thread_netlist" "$exec_netlist" "$top_netlist"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done
rm -rf "$work"
mkdir -p "$work/cells"

# clock periods in ns from the constraints, the shift mode's shared by every level
clock_period() {
  awk -v clock="$2" '$1 == "create_clock" && $3 == clock {
    for (field = 1; field < NF; field++) if ($field == "-period") { printf "%.4f\n", $(field + 1) / 1000; found = 1 }
  } END { if (!found) exit 1 }' "$1"
}
shift_period=""
for level in exu_thread exu_exec exu_top; do
  period=$(clock_period constraints/${level}_shift.sdc scan_clk) || fail "no scan_clk in constraints/${level}_shift.sdc"
  [ -z "$shift_period" ] || [ "$period" = "$shift_period" ] || fail "shift periods differ between levels"
  shift_period=$period
done
plusargs="+shift_period=$shift_period"
case $test in
  shift) ;;
  capture)
    case $grade in
      800) func_sdc=constraints/exu_top_func.sdc ;;
      900) func_sdc=constraints/exu_top_900_func.sdc ;;
      *) fail "no speed grade $grade" ;;
    esac
    capture_period=$(clock_period $func_sdc core_clk) || fail "no core_clk in $func_sdc"
    capture_period=${CAPTURE_PERIOD:-$capture_period}
    plusargs="$plusargs +capture_period=$capture_period +result=$work/captured.txt"
    ;;
  *) fail "no test $test" ;;
esac

# cell models for the L and SL flavours, renamed at run time from the kit's R models
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=""
for source in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
  for flavour in L SL; do
    target=$work/cells/${flavour}_$(basename "$source")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$target" || fail "can't copy $source"
    models="$models $target"
  done
done

# spare flops are tied off and stand in no chain. the chains of a level share its other scan flops evenly,
# the first chain taking the odd one.
chain=0
for netlist in "$thread_netlist" "$thread_netlist" "$thread_netlist" "$thread_netlist" "$exec_netlist" "$top_netlist"; do
  flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_S?L\s' "$netlist")
  spares=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_S?L\s+spare_' "$netlist")
  scan=$((flops - spares))
  plusargs="$plusargs +length$chain=$(( (scan + 1) / 2 )) +length$((chain + 1))=$(( scan / 2 ))"
  chain=$((chain + 2))
done
echo "scan final $run: $plusargs"

log=$work/simulation.log
start=$(date +%s)
timeout 1800 $SIMULATE exu_scan_final_tb $models model/fakeregfile_32x46.sv \
  "$thread_netlist" "$exec_netlist" "$top_netlist" tests/exu_scan_final_tb.sv $plusargs > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h '^scan final: ' "$log"
[ $status -ne 124 ] || fail "timed out after $seconds s, $log"
if [ $test = shift ]; then
  verdict=$(grep -h '^SCAN FINAL PASS' "$log")
else
  verdict=$(grep -h '^SCAN CAPTURE DONE' "$log")
  [ -s "$work/captured.txt" ] || verdict=""
fi

# a timed run must take the sdf whole and leaves the timing-check violations of the cell models, of which
# none may be left
checks=0
if [ -n "${TIMING_REPORT:-}" ]; then
  [ -n "${SDF_TAKEN:-}" ] || fail "SDF_TAKEN is not set"
  grep -qE "$SDF_TAKEN" "$log" || fail "the sdf was not taken whole, $log"
  python3 scripts/scan_timing_checks.py "$run=$TIMING_REPORT"
  checks=$?
fi

[ $status -eq 0 ] && [ -n "$verdict" ] || fail "exit $status after $seconds s, $log"
[ $checks -eq 0 ] || fail "timing checks in $TIMING_REPORT"
echo "scan final $run: $verdict, $seconds s"
