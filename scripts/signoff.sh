#!/usr/bin/env bash
# builds the base to GDS and its views and signs it off at both grades, applies ECO 1 and signs that off
# at both grades, then runs the project's own checks on the base's and ECO 1's final databases; every
# step runs even after a failure, and the count comes last
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# a whole run passes only with SIGNOFF PASS; OPEN means that every miss is on the pending list
signoff_run() {
  local name=$1 jobs=$2
  local log=build/signoff/$name.log
  mkdir -p build/signoff
  signoff run signoff/$name.toml --out build/signoff/$name -j "$jobs" --record 2>&1 | tee "$log"
  grep -q '^SIGNOFF PASS' "$log"
}

# base
step flow make -f flow/Makefile final views
step views-check make -f flow/Makefile views-check
step floorplan-base make floorplan-check PLACED=build/flow/10_final.odb ABSTRACT=build/flow/views/dsd_slice.lef

# the base's sign-off runs and the ECO stage share the cores
together signoff-900 signoff_run dsd_slice_900 6 -- signoff-800 signoff_run dsd_slice 5 -- eco1 make eco1

# ECO 1
eco=build/eco1/flow
step eco1-views-check make -f flow/Makefile views-check ECO=eco1 BUILD=$eco
together signoff-900-eco1 signoff_run dsd_slice_900_eco1 7 -- signoff-800-eco1 signoff_run dsd_slice_eco1 7

# ECO 1's own floorplan check on its final database
step floorplan-eco1 make floorplan-check PLACED=$eco/10_final.odb ABSTRACT=$eco/views/dsd_slice.lef

# own checks on the final database of each layout that the configurations sign off: the base's and
# ECO 1's, with ECO 1's patched copy where a check simulates the RTL. The power runs take the
# configuration of the 900 MHz grade, whose limits name the power targets.
# own_checks TAG DATABASE_FOLDER SOURCE_TREE CONFIG
own_checks() {
  local tag=$1 build=$2 src=$3 config=$4
  local out=build/own$tag
  local final="FINAL_DB=$build/10_final.odb"
  step scan$tag make scan SCAN_NETLIST=$build/views/dsd_slice.v SCAN_OUT=$out/scan
  step latency$tag env LATENCY_SRC=$src make latency
  step four-state$tag env FOURSTATE_RTL=$src/rtl make fourstate
  step clock-tree$tag make clock-tree "$final"
  step port-skew$tag make port-skew "$final"
  step port-skew-shift$tag env SDC=constraints/shift.sdc make port-skew "$final"
  step scan-enable-timing$tag make scan-enable-timing "$final"
  step gated-share$tag make gated-share "$final"
  step slvt-share$tag make slvt-share "$final"
  step power-ratios$tag make -j 3 power-ratios CONFIG=$config POWER_RUNS=$out/power
  step power-units$tag make power-units FINAL_NETLIST=$build/views/dsd_slice.v POWER_RUNS=$out/power
  step worst-paths$tag make worst-paths "$final" CHECK_LOGS=$out/checks
}
own_checks "" build/flow . signoff/dsd_slice_900.toml
own_checks -eco1 $eco build/eco1/src signoff/dsd_slice_900_eco1.toml

# the grid's sources, from the power grid stage that both layouts share
step ir-sources make ir-sources-check

finish
