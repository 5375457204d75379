#!/bin/sh
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "SCAN FAIL $1"
  exit 1
}

cut=0
if [ "${1:-}" = "--cut" ]; then
  cut=1
  shift
fi
netlist=${1:-build/flow/views/dsd_slice.v}
out=${SCAN_OUT:-build/scan}
jobs=${SCAN_JOBS:-3}
seed=${SCAN_SEED:-1}

for tool in yosys verilator python3 timeout sha256sum; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"

if [ $cut -eq 1 ]; then
  work=$out/cut
else
  work=$out/intact
fi
mkdir -p "$work"
rm -f "$work/trace.txt" "$work/run.log"

# bad input
if [ $cut -eq 1 ]; then
  python3 tests/scan/cut_chain.py "$netlist" "$work/netlist.v" || fail "could not cut a chain in $netlist"
  netlist=$work/netlist.v
fi

# cell models
reason=$(sh tests/scan/netlist_models.sh "$netlist" "$work") || fail "$reason"

# build, skipped when the inputs are unchanged
sources="rtl/dsd_pkg.sv $netlist $work/cells.v $work/extra_cells.v sim/asap7_icg.v sim/fakeram_256x128.v
  sim/fakeram_256x64.v tests/scan/scan_tb.sv"
{ sha256sum $sources tests/scan/run.sh; verilator --version; } > "$work/inputs.new"
if [ -x "$work/obj/scan_sim" ] && cmp -s "$work/inputs.new" "$work/inputs.built"; then
  echo "scan: simulation of $netlist is current"
else
  rm -f "$work/inputs.built"
  echo "scan: building the simulation of $netlist"
  # the C++ is compiled without optimization, which halves the build of this netlist and still shifts
  # at several thousand cycles a second. A net with two drivers is a netlist fault, so MULTIDRIVEN stops it.
  timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-MULTIDRIVEN \
    -j "$jobs" --top-module scan_tb --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Mdir "$work/obj" -o scan_sim $sources > "$work/build.log" 2>&1
  status=$?
  if [ $status -ne 0 ]; then
    grep -m 5 '%Error' "$work/build.log"
    fail "verilator build ended with status $status, see $work/build.log"
  fi
  mv "$work/inputs.new" "$work/inputs.built"
fi

# shift long enough to flush a chain that held every scan flop twice
flops=$(grep -cE '^[[:space:]]*SDF[A-Za-z0-9_]+[[:space:]]' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flops in $netlist"
cycles=$((2 * flops + 64))
echo "scan: $flops scan flops, shifting $cycles cycles"

# flops start from random values, which stand in for unknowns in this two-state simulation
timeout 1800 "$work/obj/scan_sim" +cycles=$cycles +trace="$work/trace.txt" +seed=$seed \
  +verilator+rand+reset+2 +verilator+seed+$seed > "$work/run.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"

python3 tests/scan/check_chains.py "$work/trace.txt" "$netlist" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
case "$status:$(tail -n 1 "$work/check.log")" in
  "0:SCAN PASS") exit 0 ;;
  "1:SCAN FAIL") exit 1 ;;
esac
fail "the chain check ended with status $status"
