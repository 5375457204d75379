#!/bin/sh
set -u
cd "$(dirname "$0")/../.." || exit 1

# FOURSTATE_RTL names another copy of the RTL, such as an ECO's
rtl=${FOURSTATE_RTL:-rtl}
out=build/fourstate
mkdir -p "$out"
rm -f "$out/dsd_slice_flat.v" "$out/fourstate.vvp" "$out/yosys.log" "$out/build.log" "$out/run.log"

for tool in yosys iverilog vvp timeout; do
  if ! command -v "$tool" > /dev/null 2>&1; then
    echo "FOURSTATE FAIL $tool not found"
    exit 1
  fi
done

# Icarus 13 rejects loop-variable indices into multi-dimensional packed arrays
# and some genvar-indexed port connections, so the RTL is flattened to plain
# Verilog first. Case statements become mux trees so that an unknown select
# gives an unknown result, as it does in gates.
[ -f "$rtl/dsd_pkg.sv" ] || { echo "FOURSTATE FAIL no $rtl/dsd_pkg.sv"; exit 1; }
sources="$rtl/dsd_pkg.sv $(ls "$rtl"/*.sv | grep -v '/dsd_pkg\.sv$' | tr '\n' ' ')"
timeout 120 yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib sim/asap7_icg.v sim/fakeram_256x128.v sim/fakeram_256x64.v
  read_slang -j 2 --top dsd_slice $sources
  hierarchy -top dsd_slice
  proc
  flatten
  pmuxtree
  bwmuxmap
  bmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $out/dsd_slice_flat.v
" > /dev/null 2>&1
if [ $? -ne 0 ] || [ ! -s "$out/dsd_slice_flat.v" ]; then
  grep -m 5 -i 'error' "$out/yosys.log"
  echo "FOURSTATE FAIL yosys did not flatten the RTL, see $out/yosys.log"
  exit 1
fi

timeout 120 iverilog -g2012 -s fourstate_tb -o "$out/fourstate.vvp" \
  "$rtl/dsd_pkg.sv" "$out/dsd_slice_flat.v" sim/asap7_icg.v sim/fakeram_256x128.v sim/fakeram_256x64.v \
  tests/fourstate/fourstate_tb.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  head -n 5 "$out/build.log"
  echo "FOURSTATE FAIL iverilog build failed, see $out/build.log"
  exit 1
fi

# reset lengths in cycles of each reset's own clock; at power-up both resets
# are held for at least 8 clk_reg cycles (80 ns, 64 clk cycles), with margin here
core_reset=${FOURSTATE_CORE_RESET:-96}
reg_reset=${FOURSTATE_REG_RESET:-12}

timeout 60 vvp -n "$out/fourstate.vvp" +core_reset_cycles="$core_reset" +reg_reset_cycles="$reg_reset" > "$out/run.log" 2>&1
status=$?
last=$(tail -n 1 "$out/run.log")
if [ $status -eq 124 ]; then
  echo "FOURSTATE FAIL vvp timed out after 60 s"
  exit 1
fi
case "$status:$last" in
  "0:FOURSTATE PASS")
    echo "$last"
    exit 0
    ;;
  "0:FOURSTATE FAIL "*)
    echo "$last"
    exit 1
    ;;
esac
tail -n 5 "$out/run.log"
echo "FOURSTATE FAIL vvp exit $status without a verdict, see $out/run.log"
exit 1
