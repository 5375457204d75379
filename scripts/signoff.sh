#!/usr/bin/env bash
# builds the block to GDS and its views, then runs the sign-off command and the project's own checks;
# every step runs even after a failure, and the count comes last
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# a whole run passes only with SIGNOFF PASS; OPEN means that every miss is on the pending list
signoff_run() {
  local name=$1
  local log=build/signoff/$name.log
  mkdir -p build/signoff
  signoff run signoff/$name.toml --out build/signoff/$name -j 8 --record 2>&1 | tee "$log"
  grep -q '^SIGNOFF PASS' "$log"
}

step flow make -f flow/Makefile final views
step views-check make -f flow/Makefile views-check
step signoff-900 signoff_run dsd_slice_900
step signoff-800 signoff_run dsd_slice
step scan make scan
step latency make latency
step four-state make fourstate
step floorplan make floorplan-check PLACED=build/flow/10_final.odb ABSTRACT=build/flow/views/dsd_slice.lef
step clock-tree make clock-tree
step port-skew make port-skew
step port-skew-shift env SDC=constraints/shift.sdc make port-skew
step gated-share make gated-share
step slvt-share make slvt-share
step power-ratios make -j 3 power-ratios
step power-units make power-units
step worst-paths make worst-paths
step ir-sources make ir-sources-check

finish
