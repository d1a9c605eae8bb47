#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : integration run of every landing
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAIL ($((SECONDS - start)) s)"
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
step eco-changes-test make -s test-eco-changes
step eco-patch-test make -s test-eco-patch
step frozen-except-test make -s test-frozen-except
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
if [ "$failed" -gt 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
