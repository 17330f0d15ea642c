#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: running $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

step "model and schedule self-checks" make -s model-test
step "ECO change count and its rounds over the limit" make -s eco-count-cases
step "core sign-off: lock, design, bench, coverage, mutants" make -s ci-signoff-core
step "top sign-off: lock, design, bench, coverage, mutants" make -s ci-signoff-top
step "core flow through placement, floorplan check and its wrong floorplans" make -s ci-flow
step "core netlist equal to its RTL" make -s ci-equiv
step "core early sign-off" make -s early-core
step "top early sign-off" make -s early-top

for name in "${failures[@]}"; do
  echo "ci: failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
