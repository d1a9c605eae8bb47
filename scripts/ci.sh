#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : integration run of every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
opened=""
output=$(mktemp)
trap 'rm -f "$output"' EXIT

# A step whose check left misses open on the pending list is counted as
# neither passed nor failed, and is named at the end.
step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  "$@" 2>&1 | tee "$output"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
  elif grep -q '^[a-z-]*: OPEN (listed in ' "$output"; then
    opened="$opened $name"
    echo "--- $name: OPEN ($((SECONDS - start)) s)"
  else
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  fi
}

# Layout runs use a pinned thread count, so that they repeat exactly.
export THREADS=8

# Model and own-check unit tests
step model make -s model-test
step docs make -s docs
step floorplan-check-test make -s test-floorplan-check
step route-check-test make -s test-route-check
step own-checks-test make -s test-checks
step stage-inputs-test make -s test-stage-inputs
step eco-changes-test make -s test-eco-changes
step eco-patch-test make -s test-eco-patch
step frozen-except-test make -s test-frozen-except
step revision-test make -s test-revision
step power-breakdown-test make -s test-power-breakdown
step eco-rounds-test make -s test-eco-rounds
step path-stages-test make -s test-path-stages
step xcheck make -s xcheck

# Partial-sum pipeline unit bench, in both simulators, and its bypass mutants
step psum-unit make -s psum-unit
step psum-unit-verilator make -s psum-unit-verilator
step psum-unit-mutants make -s test-psum-unit

# Function: lock, design, bench, coverage and mutants
step function make -s function

# ECO revisions: each one's own run fails on the RTL before it, and the
# whole testbench passes on its patched sources
step eco1-function make -s eco-test-on-base eco-bench eco-psum-unit REV=eco1
step eco2-function make -s eco-test-on-base eco-bench eco-psum-unit REV=eco2
step power-probe make -s power-probe REV=eco2

# lp: its tree against eco2's, eco2's bench on it and its function checks
step lp-revision make -s revision REV=lp
step lp-function make -s eco-bench eco-psum-unit lp-function REV=lp

# Full-size flow through detailed routing, with its gates and the early run
step flow make -s flow

# Checks on the flow's last netlist
step equiv make -s equiv
step equiv-fault-test make -s test-equiv
step scan-shift make -s scan-shift SCAN_NETLIST=build/ilminster_corr/layout/8_final.v
step skew make -s skew SKEW_STAGE=8_final
step utilization make -s utilization
step handoff-checks make -s test-handoff-checks check-pin-order

echo
if [ -n "$opened" ]; then
  echo "open steps, listed in signoff/pending:$opened"
fi
if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
