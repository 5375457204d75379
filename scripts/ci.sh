#!/usr/bin/env bash
# runs every CI step, keeps going after a failure and ends with the count
set -u
cd "$(dirname "$0")/.."

source scripts/steps.sh

# a signoff run passes here only with an exit code of 0 and no FAIL or ERROR verdict
signoff_step() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "$log"
}

mkdir -p build/ci

step model-test make model-test
step vectors-check make vectors-check
step verification signoff_step build/ci/verify.log make verify
step bench-800 signoff_step build/ci/bench-800.log make bench-800
step eco1-model-test make eco1-model-test
step eco1-bench signoff_step build/ci/eco1-bench.log make eco1-bench
step eco1-bench-800 signoff_step build/ci/eco1-bench-800.log make eco1-bench-800
step latency make latency
step four-state make fourstate
step flow-to-placement make flow-ci
step floorplan-check make floorplan-check
step bad-inputs make -f flow/Makefile floorplan-check-bad floorplan-check-bad-chains floorplan-check-bad-outline \
  floorplan-check-bad-corridor floorplan-check-bad-corridor-supply floorplan-check-bad-finger-width floorplan-check-bad-finger-missing \
  floorplan-check-bad-corridor-wire floorplan-check-bad-keepout-fill floorplan-check-bad-abstract floorplan-check-bad-abstract-uncut floorplan-check-bad-spare \
  views-check-bad views-check-lef-bad
step own-checks-bad make own-checks-bad
step eco1-bench-check-bad make eco1-bench-check-bad
step eco1-frozen-check-bad make eco1-frozen-check-bad
step ir-sources make ir-sources-check
step early-signoff signoff_step build/ci/early.log make early

finish
