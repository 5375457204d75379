#!/bin/sh
set -u
cd "$(dirname "$0")/../.." || exit 1

# the specification's limit, LATENCY_LIMIT=41 holds the RTL to its design budget instead
limit=${LATENCY_LIMIT:-42}
# LATENCY_SRC names another source tree with rtl/, tb/ and tests/cases/, such as an ECO's copy
src=${LATENCY_SRC:-.}
rtl=$src/rtl
out=build/latency
kit=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$out"

[ -f "$rtl/dsd_pkg.sv" ] || { echo "latency: no $rtl/dsd_pkg.sv"; exit 1; }
sources="$rtl/dsd_pkg.sv $(ls "$rtl"/*.sv | grep -v '/dsd_pkg\.sv$')"
libraries=""
for file in dff.v empty.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
            asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v; do
  libraries="$libraries -v $kit/stdcell/$file"
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -j 4 --top-module latency_monitor -I"$src/tests/cases" -Mdir "$out/obj" -o latency_monitor \
  $sources "$src/tb/dsd_slice_tb.sv" tests/latency/latency_monitor.sv \
  -v sim/fakeram_256x128.v -v sim/fakeram_256x64.v $libraries > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 '%Error' "$out/build.log"
  echo "latency: build failed, see $out/build.log"
  exit 1
fi

"$out/obj/latency_monitor" +test=latency +period_ns=1.111 > "$out/run.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q 'BENCH FAIL' "$out/run.log" || ! grep -q '^BENCH PASS' "$out/run.log"; then
  grep -m 3 'BENCH FAIL\|%Error' "$out/run.log"
  echo "latency: test=latency did not pass, see $out/run.log"
  exit 1
fi

result=$(grep '^LATENCY ' "$out/run.log")
if [ -z "$result" ]; then
  echo "latency: the monitor reported nothing, see $out/run.log"
  exit 1
fi
set -- $result
worst=$3
measured=$5
unread=$7
echo "latency: worst $worst cycles over $measured symbols (engine $9, slot ${11}, pass ${13}, pos ${15}), limit $limit"
if [ "$measured" -eq 0 ] || [ "$unread" -ne 0 ]; then
  echo "latency: $measured symbols measured, $unread beats without a read of their word"
  exit 1
fi
if [ "$worst" -gt "$limit" ]; then
  echo "latency: FAIL"
  exit 1
fi
echo "latency: PASS"
