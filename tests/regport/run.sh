#!/bin/sh
# make regport-sim: the register port's handshake under a register-port reset, simulated with inputs
# driven between clk_reg edges (tests/regport/regport_tb.sv).
#   run.sh rtl            the RTL
#   run.sh bad            the RTL with the port before its mend (tests/cases/regport), which must fail
#   run.sh NETLIST        a netlist of kit cells, with models from the kit's Liberty
# Prints REGPORT PASS or REGPORT FAIL last.
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "REGPORT FAIL $1"
  exit 1
}

what=${1:-rtl}
out=${REGPORT_OUT:-build/regport}
jobs=${REGPORT_JOBS:-4}

for tool in yosys verilator python3 timeout; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done

models="sim/asap7_icg.v sim/fakeram_256x128.v sim/fakeram_256x64.v"
case "$what" in
  rtl|bad)
    work=$out/$what
    mkdir -p "$work"
    port=rtl/dsd_reg_port.sv
    [ "$what" = bad ] && port=tests/cases/regport/dsd_reg_port_unmended.sv
    sources="rtl/dsd_pkg.sv $(ls rtl/*.sv | grep -v -e '/dsd_pkg\.sv$' -e '/dsd_reg_port\.sv$' | tr '\n' ' ') $port $models"
    ;;
  *)
    [ -s "$what" ] || fail "no netlist at $what"
    work=$out/$(basename "$what" .v)
    mkdir -p "$work"
    reason=$(sh tests/scan/netlist_models.sh "$what" "$work") || fail "$reason"
    sources="rtl/dsd_pkg.sv $what $work/cells.v $work/extra_cells.v $models"
    ;;
esac

rm -rf "$work/obj" "$work/run.log"
timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Irtl \
  -j "$jobs" --top-module regport_tb --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$work/obj" -o regport_sim $sources tests/regport/regport_tb.sv > "$work/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m 5 '%Error' "$work/build.log"
  fail "verilator build ended with status $status, see $work/build.log"
fi

# two-state, with every flop and memory from random values
timeout 600 "$work/obj/regport_sim" +verilator+rand+reset+2 +verilator+seed+1 > "$work/run.log" 2>&1
status=$?
grep "^regport:\|^REGPORT FAIL" "$work/run.log" | head -20
[ $status -eq 0 ] || fail "simulation ended with status $status, see $work/run.log"
grep -q "^REGPORT FAIL" "$work/run.log" && fail "$what"
grep -q "^REGPORT PASS$" "$work/run.log" || fail "$what: no verdict in $work/run.log"
echo "REGPORT PASS"
