#!/usr/bin/env bash
set -u

build=${BUILD:-build}
thread_netlist=${1:-$build/exu_thread/place.v}
exec_netlist=${2:-$build/exu_exec/place.v}
top_netlist=${3:-$build/exu_top/place.v}
work=$build/verif/scan_shift${4:+_$4}

# the simulator's command line for netlists, up to the name of the top module, comes from the make include
# of tools/
if [ -z "${SIMULATE_CELLS:-}" ]; then
  echo "scan shift: SIMULATE_CELLS is not set" >&2
  exit 1
fi
for netlist in "$thread_netlist" "$exec_netlist" "$top_netlist"; do
  if [ ! -f "$netlist" ]; then
    echo "scan shift: no netlist $netlist" >&2
    exit 1
  fi
done
mkdir -p "$work/cells"

# cell models for the L and SL flavours, renamed at run time from the kit's R models
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=""
for source in "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"; do
  for flavour in L SL; do
    target=$work/cells/${flavour}_$(basename "$source")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$source" > "$target" || exit 1
    models="$models $target"
  done
done

# the chains of a level share its scan flops evenly, the first chain taking the odd one
plusargs=""
chain=0
for netlist in "$thread_netlist" "$thread_netlist" "$thread_netlist" "$thread_netlist" "$exec_netlist" "$top_netlist"; do
  flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_S?L\s' "$netlist")
  plusargs="$plusargs +length$chain=$(( (flops + 1) / 2 )) +length$((chain + 1))=$(( flops / 2 ))"
  chain=$((chain + 2))
done
echo "scan shift: chain lengths$plusargs"

log=$work/simulation.log
timeout 1200 $SIMULATE_CELLS exu_scan_shift_tb $models model/fakeregfile_32x46.sv \
  "$thread_netlist" "$exec_netlist" "$top_netlist" tests/exu_scan_shift_tb.sv $plusargs > "$log" 2>&1
status=$?
grep -h '^scan shift: ' "$log"
if [ $status -eq 0 ] && grep -q '^SCAN SHIFT PASS' "$log"; then
  grep -h '^SCAN SHIFT PASS' "$log"
  exit 0
fi
echo "scan shift: FAIL (exit $status, $log)"
exit 1
