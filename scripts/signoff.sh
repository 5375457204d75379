#!/usr/bin/env bash
# builds the base to GDS and its views and signs it off at both grades, applies ECO 1 and signs that off
# at both grades, then runs the project's own checks on the base's final database; every step runs even
# after a failure, and the count comes last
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

# own checks on the base's final database, the layout that the base configurations sign off
step scan make scan SCAN_NETLIST=build/flow/views/dsd_slice.v
step latency make latency
step four-state make fourstate
step clock-tree make clock-tree
step port-skew make port-skew
step port-skew-shift env SDC=constraints/shift.sdc make port-skew
step scan-enable-timing make scan-enable-timing
step gated-share make gated-share
step slvt-share make slvt-share
step power-ratios make -j 3 power-ratios CONFIG=signoff/dsd_slice_900.toml
step power-units make power-units FINAL_NETLIST=build/flow/views/dsd_slice.v
step worst-paths make worst-paths
step ir-sources make ir-sources-check
step regport make regport-sim

finish
