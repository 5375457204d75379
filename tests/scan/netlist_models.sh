#!/bin/sh
# netlist_models.sh NETLIST WORK: simulation models of every cell of a netlist, in WORK/cells.v and
# WORK/extra_cells.v. The kit's Verilog models cover RVT only, so every flavor is modeled from the kit's
# Liberty at TT. Prints a reason and exits 1 when a model is missing.
set -u
netlist=$1
work=$2
[ -n "${FLOW_HOME:-}" ] || { echo "FLOW_HOME is not set"; exit 1; }
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavor in RVT LVT SLVT; do
  for family in AO INVBUF OA SIMPLE SEQ; do
    set -- $library_dir/asap7sc7p5t_${family}_${flavor}_TT_nldm_*.lib*
    [ $# -eq 1 ] && [ -f "$1" ] || { echo "expected one $family $flavor TT library in $library_dir"; exit 1; }
    reads="$reads read_liberty -ignore_miss_func $1;"
  done
done
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || { echo "yosys could not read the kit's Liberty, see $work/cells.log"; exit 1; }
python3 tests/scan/cell_models.py "$netlist" "$work/extra_cells.v" --icg-model sim/asap7_icg.v \
  --models "$work/cells.v" sim/asap7_icg.v sim/fakeram_256x128.v sim/fakeram_256x64.v \
  || { echo "the netlist uses cells without a model"; exit 1; }
